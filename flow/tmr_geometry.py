# TMR bands, shared by the placement script, the repair and the placement
# check. The die is cut into bands of BAND_COLUMNS columns over the slice
# rows from FIRST_ROW, and the bands hold copies a, b, c, a, b, c and so on
# from the left edge. Any three neighbouring bands therefore hold one copy
# each, and a set of copies read by one voter takes such a window near the
# logic it serves. Bands run over the whole height, because the congestion
# of bands of rows was mostly on vertical wires, which a band of rows makes
# the copies cross (runs/full, run 36). BAND_ROWS can cut them into rows.

FIRST_ROW, LAST_ROW = 4, 93                     # slices lie in rows 2 to 93, the top two stay free
GRID_X = 126
BAND_ROWS = 90
BAND_COLUMNS = 6                                # a carry chain of up to 24 slices fits across a band
COPIES = ("copy_a", "copy_b", "copy_c")
ROWS = (LAST_ROW + 1 - FIRST_ROW) // BAND_ROWS
COLUMNS = GRID_X // BAND_COLUMNS
WINDOWS = COLUMNS - len(COPIES) + 1


def band_at(x, y):
    row = (y - FIRST_ROW) // BAND_ROWS
    column = x // BAND_COLUMNS
    if y < FIRST_ROW or row >= ROWS or column >= COLUMNS:
        return None
    return row * COLUMNS + column


def band_copy(band):
    return COPIES[(band % COLUMNS) % len(COPIES)]


def band_rectangle(band):
    row, column = divmod(band, COLUMNS)
    first_x, first_y = column * BAND_COLUMNS, FIRST_ROW + row * BAND_ROWS
    return first_x, first_y, first_x + BAND_COLUMNS - 1, first_y + BAND_ROWS - 1


def window_bands(row, start):
    bands = {}
    for column in range(start, start + len(COPIES)):
        band = row * COLUMNS + column
        bands[band_copy(band)] = band
    return bands


def same_window(bands):
    rows = set(band // COLUMNS for band in bands)
    columns = [band % COLUMNS for band in bands]
    return len(rows) == 1 and max(columns) - min(columns) < len(COPIES)
