"""Validation rules: the check field, stale cross-band check jobs and band stops before a bump-jump test."""

from . import record

CHECK_PEAKS = 3
STOP_COUNT_BITS = 2

# What becomes of a check job once its check has ended, by the job's state at that moment
STALE_JOB = {
    "waiting": "aborted",
    "unwritten": "dropped",
    "code": "dropped once its code is done",
    "running": "peak ignored",
}


def check_field(cross_band, other_enabled, other_stopped, passed=None):
    """Check field of a candidate's record, or None when the failed check frees it.

    CTRL and the other band are taken when the check would start: at the sweep's close,
    or when the bump-jump test passes where it runs. A disabled other band reads 3 from
    release 2.1 and read 0 up to release 2.0, as an unchecked candidate does.
    """
    if not cross_band:
        return record.CHECK_NONE
    if not other_enabled:
        return record.CHECK_DISABLED
    if other_stopped:
        return record.CHECK_STOPPED
    if passed is None:
        raise ValueError("the check runs, so its outcome is needed")
    return record.CHECK_CONFIRMED if passed else None


def check_end(peaks_pass):
    """Peak index at which a cross-band check ends, and whether it passed.

    The check ends at the first peak that passes, or after its third.
    """
    for index, passed in enumerate(peaks_pass[:CHECK_PEAKS]):
        if passed:
            return index, True
    if len(peaks_pass) < CHECK_PEAKS:
        raise ValueError("the check has not ended")
    return CHECK_PEAKS - 1, False


def stale_jobs(job_states, end_index):
    """Fate of each job of an ended check. Jobs up to the ending peak's own are not stale."""
    return [None if job <= end_index else STALE_JOB[state] for job, state in enumerate(job_states)]


def stops_seen(stops):
    """Whether a home band stop since the window of the best peak is seen.

    The band and the candidate, from its best window on, count stops in two bits.
    Once the two differ the candidate's count is held one step behind the band's,
    so no number of stops brings them level again.
    """
    limit = 1 << STOP_COUNT_BITS
    band = entry = 0
    for _ in range(stops):
        band = (band + 1) % limit
        if entry != band:
            entry = (band - 1) % limit
    return entry != band


def bump_jump_fate(stops_since_best, stops_while_waiting=0):
    """Restricted-service candidate with the bump-jump test on.

    A stop while it waits for the test or is under it frees it. Otherwise any stop
    since the window of its best peak frees it when its sweep closes, with no code
    asked for, and its satellite is swept again in turn.
    """
    if stops_seen(stops_since_best):
        return "freed at close"
    if stops_while_waiting:
        return "freed at stop"
    return "tested"


def code_requests(bins, stops_since_best):
    """Codes that a restricted-service sweep asks for, its bins each on their own partition."""
    return bins + (1 if bump_jump_fate(stops_since_best) == "tested" else 0)
