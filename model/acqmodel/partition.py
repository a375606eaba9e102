"""Search partition at job level: configuration, jobs and peak records."""

import numpy as np

from . import codegen, cordic, record, transform

DOPPLER = 0
SHIFTS = 1
CODE_SHIFT = 2
JOB = 3

JOB_CODE = 0
JOB_WINDOW = 1
JOB_ABORT = 2


def shifts_word(forward=0x555, inverse=0x555, product=12):
    return (forward & 0x7FF) | (inverse & 0x7FF) << 11 | (product & 0xF) << 22


def job_word(kind, lane=0, first=False, last=False, tag=0):
    return (kind & 3) | (lane & 1) << 2 | int(first) << 3 | int(last) << 4 | (tag & 0x3F) << 8


def split_job(word):
    return {
        "kind": word & 3,
        "lane": word >> 2 & 1,
        "first": bool(word >> 3 & 1),
        "last": bool(word >> 4 & 1),
        "tag": word >> 8 & 0x3F,
    }


class Partition:
    def __init__(self, part_id=0):
        self.part_id = part_id
        self.registers = [0] * 8
        self.code_re = np.zeros(transform.POINTS, dtype=np.int64)
        self.code_im = np.zeros(transform.POINTS, dtype=np.int64)
        self.sums = None
        self.trace = None

    def write(self, address, value):
        self.registers[address & 7] = value & 0xFFFFFFFF

    def masks(self):
        shifts = self.registers[SHIFTS]
        return shifts & 0x7FF, shifts >> 11 & 0x7FF, shifts >> 22 & 0xF

    def code_job(self, job, points):
        """Code job on 2,048 sampled chips (0 for +1, 1 for -1)."""
        if self.trace is not None:
            self.trace.append(("job", job["tag"], None, None))
        re, im = codegen.code_input(points)
        self.code_re, self.code_im = transform.code_spectrum(re, im, self.registers[CODE_SHIFT] & 0x7FF, self.trace)
        if self.trace is not None:
            self.trace.append(("code", 10, self.code_re, self.code_im))
        return record.peak_record(record.KIND_CODE, self.part_id, job["tag"])

    def window_job(self, job, i_values, q_values):
        """Window job on 2,048 decimated samples; returns the record."""
        if self.trace is not None:
            self.trace.append(("job", job["tag"], None, None))
        forward_mask, inverse_mask, product_shift = self.masks()
        re, im = cordic.wipeoff(i_values, q_values, self.registers[DOPPLER])
        if self.trace is not None:
            self.trace.append(("load", 0, re, im))
        re, im = transform.forward(re, im, forward_mask, self.trace)
        re, im = transform.correlate(re, im, self.code_re, self.code_im, product_shift, inverse_mask, self.trace)
        self.sums = transform.accumulate(self.sums, transform.magnitude(re, im), job["first"])
        if self.trace is not None:
            self.trace.append(("mag", 0, self.sums, None))
        if not job["last"]:
            return record.peak_record(record.KIND_WINDOW, self.part_id, job["tag"])
        peak_sum, lag, mean = transform.peak_and_mean(self.sums)
        return record.peak_record(record.KIND_PEAK, self.part_id, job["tag"], peak_sum, lag, mean)

    def aborted(self, job):
        return record.peak_record(record.KIND_ABORTED, self.part_id, job["tag"])


def run(part_id, writes, code_points, windows, trace=None):
    """Walk configuration writes as a testbench would and collect the records.

    Each write is (address, value) or (address, value, late). windows is a list of
    (I, Q) pairs, and the j-th window job takes windows[j % len(windows)]. An abort
    written directly after a window job ends it before its first beat, and a late
    abort, written once the window has started, is ignored.
    """
    partition = Partition(part_id)
    partition.trace = trace
    records = []
    window_count = 0
    writes = [tuple(write) + (False,) * (3 - len(write)) for write in writes]
    for index, (address, value, late) in enumerate(writes):
        partition.write(address, value)
        if address != JOB:
            continue
        job = split_job(value)
        if job["kind"] == JOB_CODE:
            records.append(partition.code_job(job, code_points))
        elif job["kind"] == JOB_WINDOW:
            following = writes[index + 1] if index + 1 < len(writes) else None
            if following is not None and following[0] == JOB and not following[2]:
                if split_job(following[1])["kind"] == JOB_ABORT:
                    records.append(partition.aborted(job))
                    continue
            i_values, q_values = windows[window_count % len(windows)]
            window_count += 1
            records.append(partition.window_job(job, i_values, q_values))
    return records, partition
