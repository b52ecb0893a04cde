SLICES = 8
LOCAL_TILES = 256
MAX_TILES = 2048
MAX_SIDE = 64


def slice_of(x, y):
    return (x + 5 * y) % SLICES


def row_tiles(slice_index, row, tiles_x):
    """Tiles of one slice in a row, where row is y mod 8."""
    extra = 1 if (slice_index - 5 * row) % SLICES < (tiles_x & 7) else 0
    return (tiles_x >> 3) + extra


def local_index(x, y, tiles_x):
    slice_index = slice_of(x, y)
    group = y >> 3
    row = y & 7
    prefix = sum(row_tiles(slice_index, i, tiles_x) for i in range(row))
    return group * tiles_x + prefix + (x >> 3)


def valid_shape(tiles_x, tiles_y):
    return (1 <= tiles_x <= MAX_SIDE and 1 <= tiles_y <= MAX_SIDE
            and tiles_x * tiles_y <= MAX_TILES)


def tile_map(tiles_x, tiles_y):
    """(slice, local) -> (x, y) for every tile of the screen."""
    tiles = {}
    for y in range(tiles_y):
        for x in range(tiles_x):
            tiles[(slice_of(x, y), local_index(x, y, tiles_x))] = (x, y)
    return tiles


def walk(x0, y0, x1, y1):
    """Walk cycles of a box: lists of (x, y), at most one tile per slice each."""
    cycles = []
    current = []
    used = set()
    for y in range(y0, y1 + 1):
        for x in range(x0, x1 + 1):
            slice_index = slice_of(x, y)
            if slice_index in used:
                cycles.append(current)
                current = []
                used = set()
            current.append((x, y))
            used.add(slice_index)
    cycles.append(current)
    return cycles
