from dataclasses import dataclass

import stream
import tiles
import vlc

DEFAULT_DIR_BASE = 0x4000
DEFAULT_BUFFER_BASE = 0x10000


@dataclass(frozen=True)
class Patch:
    index: int
    first: int
    count: int
    x0: int
    y0: int
    x1: int
    y1: int

    def pack(self):
        return (self.index | self.first << 32 | self.count << 42
                | self.x0 << 64 | self.y0 << 70 | self.x1 << 76 | self.y1 << 82)

    @classmethod
    def unpack(cls, value):
        return cls(value & vlc.PATCH_MASK, value >> 32 & vlc.DOMAIN_MASK, value >> 42 & vlc.DOMAIN_MASK,
                   value >> 64 & 63, value >> 70 & 63, value >> 76 & 63, value >> 82 & 63)

    def entry(self):
        return vlc.Entry(self.index, self.first, self.count)


class BumpAllocator:
    """Blocks 0, 1, 2, ... in the order the model asks for them."""

    def __init__(self, start=0):
        self.next_block = start

    def __call__(self, slice_index, local):
        block = self.next_block
        self.next_block += 1
        return block


class GrantReplay:
    """Hands each slice its own granted blocks in grant order.

    A slice takes spare blocks in the order of its entries, and the model
    walks entries in that order too, so replaying the grants seen per slice
    reproduces the hardware's block numbers exactly.
    """

    def __init__(self, grants):
        self.grants = {slice_index: list(blocks) for slice_index, blocks in grants.items()}

    def __call__(self, slice_index, local):
        return self.grants[slice_index].pop(0)


class FrameModel:
    def __init__(self, tiles_x, tiles_y, allocate=None, buffer_base=DEFAULT_BUFFER_BASE, dir_base=DEFAULT_DIR_BASE):
        if not tiles.valid_shape(tiles_x, tiles_y):
            raise ValueError(f"screen {tiles_x}x{tiles_y} is not allowed")
        self.tiles_x = tiles_x
        self.tiles_y = tiles_y
        self.allocate = allocate or BumpAllocator()
        self.buffer_base = buffer_base
        self.dir_base = dir_base
        self.streams = {}
        self.previous = {}
        self.sent = {}
        self.memory = {}
        self.class_counts = [0, 0, 0, 0]
        self.last_patch = None
        self.walk_cycles = 0
        self.flushed = False

    def write(self, address, data):
        if address in self.memory:
            raise ValueError(f"word address {address:08x} written twice")
        self.memory[address] = data & stream.WORD_MASK

    def add_patch(self, patch):
        """Send one patch; return its walk cycles as lists of (slice, local)."""
        if self.flushed:
            raise ValueError("patch after flush")
        if not (patch.x0 <= patch.x1 < self.tiles_x and patch.y0 <= patch.y1 < self.tiles_y):
            raise ValueError(f"box of patch {patch.index} leaves the screen")
        if self.last_patch is not None and patch.index <= self.last_patch:
            raise ValueError(f"patch index {patch.index} does not increase")
        self.last_patch = patch.index

        cycles = []
        for cycle in tiles.walk(patch.x0, patch.y0, patch.x1, patch.y1):
            lanes = []
            for x, y in cycle:
                key = (tiles.slice_of(x, y), tiles.local_index(x, y, self.tiles_x))
                self.add_entry(key, x, y, patch.entry())
                lanes.append(key)
            cycles.append(lanes)
        self.walk_cycles += len(cycles)
        return cycles

    def add_entry(self, key, x, y, entry):
        slice_index, local = key
        tile = self.streams.setdefault(key, stream.TileStream(x, y))
        previous = self.previous.get(key)
        value, length = vlc.encode(entry, previous)
        self.class_counts[value & 3] += 1
        for block, word, data in tile.append(value, length, lambda: self.allocate(slice_index, local)):
            self.write(stream.block_word_address(self.buffer_base, block, word), data)
        self.previous[key] = entry
        self.sent.setdefault(key, []).append(entry)

    def flush(self):
        """Partial words and all 2,048 directory entries, as the flush walk writes them."""
        for slice_index in range(tiles.SLICES):
            for local in range(tiles.LOCAL_TILES):
                tile = self.streams.get((slice_index, local))
                directory = stream.DirectoryEntry()
                if tile is not None:
                    partial = tile.flush_word()
                    if partial is not None:
                        block, word, data = partial
                        self.write(stream.block_word_address(self.buffer_base, block, word), data)
                    directory = tile.directory_entry()
                address = stream.directory_word_address(self.dir_base, slice_index, local)
                self.write(address, directory.pack())
        self.flushed = True
        return self.memory

    def directory(self):
        return {key: tile.directory_entry() for key, tile in self.streams.items()}

    def entries(self):
        return sum(self.class_counts)

    def code_bits(self):
        return sum(count * length for count, length in zip(self.class_counts, vlc.CODE_LENGTHS))


def run_frame(tiles_x, tiles_y, patches, **options):
    model = FrameModel(tiles_x, tiles_y, **options)
    for patch in patches:
        model.add_patch(patch)
    model.flush()
    return model
