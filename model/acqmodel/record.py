"""Peak-chain records and result records."""

KIND_CODE = 0
KIND_WINDOW = 1
KIND_PEAK = 2
KIND_ABORTED = 3
MEAN_LIMIT = (1 << 19) - 1

# Result record check field
CHECK_NONE = 0
CHECK_CONFIRMED = 1
CHECK_STOPPED = 2
CHECK_DISABLED = 3


def peak_record(kind, partition, tag, peak_sum=0, lag=0, mean=0):
    word = (kind & 3) << 62 | (partition & 3) << 60 | (tag & 0x3F) << 54
    if kind == KIND_PEAK:
        word |= ((peak_sum >> 8) & 0xFFFFFF) << 30
        word |= (lag & 0x7FF) << 19
        word |= min(mean >> 8, MEAN_LIMIT)
    return word


def split_peak_record(word):
    return {
        "kind": word >> 62 & 3,
        "partition": word >> 60 & 3,
        "tag": word >> 54 & 0x3F,
        "mag": word >> 30 & 0xFFFFFF,
        "lag": word >> 19 & 0x7FF,
        "mean": word & 0x7FFFF,
    }


def result_record(band, mode, satellite, check, phase, mag, doppler_word):
    """Result record; the Doppler field is bits 31:13 of doppler_word, the 32-bit NCO word at 2,048 ksps."""
    word = (band & 1) << 63 | (mode & 1) << 62 | (satellite & 0x3F) << 56
    word |= (check & 3) << 54 | (phase & 0x7FF) << 43 | (mag & 0xFFFFFF) << 19
    word |= (doppler_word >> 13) & 0x7FFFF
    return word


def split_result_record(word):
    doppler = word & 0x7FFFF
    return {
        "band": word >> 63 & 1,
        "mode": word >> 62 & 1,
        "sat": word >> 56 & 0x3F,
        "check": word >> 54 & 3,
        "phase": word >> 43 & 0x7FF,
        "mag": word >> 19 & 0xFFFFFF,
        "doppler": doppler - (1 << 19) if doppler >> 18 else doppler,
    }
