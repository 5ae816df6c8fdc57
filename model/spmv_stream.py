"""Beat encoding of x loads and chunk groups."""

from spmv_model import CHUNKS, LANES, ROWS_PER_GROUP, X_BEATS, Beat


def pack_fields(fields):
    data = 0
    for lane, word in enumerate(fields):
        data |= (word & 0xFFFFFFFF) << (32 * lane)
    return data


def x_load_beats(entries, beat_count=X_BEATS):
    """One x load of 2,048 entries, with TLAST on beat beat_count - 1."""
    beats = []
    for index in range(beat_count):
        word = index % X_BEATS
        fields = entries[8 * word:8 * word + 8]
        beats.append(Beat(pack_fields(fields), index == beat_count - 1))
    return beats


def group_beats(rows, filler=None, header_spare=None):
    """Beats of one group.

    rows holds up to 32 entries (row index, [(bf16 value, offset), ...]); entry r goes to chunk
    r // 8, lane r % 8, and missing entries are rows of length 0. filler(chunk, slot, lane) gives
    the field of a lane past its row's length and header_spare(chunk, lane) the ignored header
    bits [31:24]; both default to zero.
    """
    rows = list(rows) + [(0, [])] * (ROWS_PER_GROUP - len(rows))
    longest = max(len(nonzeros) for _, nonzeros in rows)

    beats = []
    for chunk in range(CHUNKS):
        fields = []
        for lane in range(LANES):
            row, nonzeros = rows[chunk * LANES + lane]
            spare = header_spare(chunk, lane) if header_spare else 0
            fields.append((spare << 24) | (row << 16) | len(nonzeros))
        beats.append(Beat(pack_fields(fields), False))

    for slot in range(longest):
        for chunk in range(CHUNKS):
            fields = []
            for lane in range(LANES):
                _, nonzeros = rows[chunk * LANES + lane]
                if slot < len(nonzeros):
                    value, offset = nonzeros[slot]
                    fields.append((offset << 16) | value)
                else:
                    fields.append(filler(chunk, slot, lane) if filler else 0)
            beats.append(Beat(pack_fields(fields), False))

    beats[-1] = Beat(beats[-1].data, True)
    return beats


def window_groups(rows, window_rows, filler=None, header_spare=None):
    """Beats of every group of one window; rows lists the window's rows in stream order."""
    groups = (window_rows + ROWS_PER_GROUP - 1) // ROWS_PER_GROUP
    return [group_beats(rows[group * ROWS_PER_GROUP:(group + 1) * ROWS_PER_GROUP], filler, header_spare)
            for group in range(groups)]


def window_beats(rows, window_rows, filler=None, header_spare=None):
    """Matrix beats of one window, 32 rows per group."""
    return [beat for group in window_groups(rows, window_rows, filler, header_spare) for beat in group]
