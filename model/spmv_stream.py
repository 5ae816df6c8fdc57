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


def group_beats(rows):
    """Beats of one group.

    rows holds up to 32 entries (row index, [(bf16 value, offset), ...]); entry r goes to chunk
    r // 8, lane r % 8, and missing entries are rows of length 0.
    """
    rows = list(rows) + [(0, [])] * (ROWS_PER_GROUP - len(rows))
    longest = max(len(nonzeros) for _, nonzeros in rows)

    beats = []
    for chunk in range(CHUNKS):
        fields = []
        for lane in range(LANES):
            row, nonzeros = rows[chunk * LANES + lane]
            fields.append((row << 16) | len(nonzeros))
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
                    fields.append(0)
            beats.append(Beat(pack_fields(fields), False))

    beats[-1] = Beat(beats[-1].data, True)
    return beats


def window_beats(rows, window_rows):
    """Matrix beats of one window; rows lists the window's rows in stream order, 32 per group."""
    beats = []
    groups = (window_rows + ROWS_PER_GROUP - 1) // ROWS_PER_GROUP
    for group in range(groups):
        beats.extend(group_beats(rows[group * ROWS_PER_GROUP:(group + 1) * ROWS_PER_GROUP]))
    return beats
