from dataclasses import dataclass

from frame import Patch

PATCH_MAGIC = 0x50544348
DIRECTORY_MAGIC = 0x4449


@dataclass(frozen=True)
class PatchHeader:
    tiles_x: int
    tiles_y: int
    patches: int
    entries: int
    walk_cycles: int

    def pack(self):
        return (self.tiles_x | self.tiles_y << 8 | self.patches << 16 | self.entries << 32
                | self.walk_cycles << 64 | PATCH_MAGIC << 96)

    @classmethod
    def unpack(cls, value):
        if value >> 96 != PATCH_MAGIC:
            raise ValueError(f"record {value:032x} is not a patch list header")
        return cls(value & 127, value >> 8 & 127, value >> 16 & 0xFFFF, value >> 32 & 0xFFFFFFFF,
                   value >> 64 & 0xFFFFFFFF)


@dataclass(frozen=True)
class TileRecord:
    slice_index: int
    local: int
    count: int
    tail_word: int
    tail_bits: int
    entries: int

    def pack(self):
        return (self.local | self.slice_index << 8 | self.tail_word << 12 | self.tail_bits << 16
                | self.count << 24 | self.entries << 48)

    @classmethod
    def unpack(cls, value):
        return cls(value >> 8 & 15, value & 255, value >> 24 & 0xFFFFFF, value >> 12 & 15,
                   value >> 16 & 255, value >> 48 & 0xFFFF)


@dataclass(frozen=True)
class DirectoryHeader:
    tiles: int
    blocks: int

    def pack(self):
        return self.tiles | self.blocks << 16 | DIRECTORY_MAGIC << 48

    @classmethod
    def unpack(cls, value):
        if value >> 48 != DIRECTORY_MAGIC:
            raise ValueError(f"record {value:016x} is not a directory header")
        return cls(value & 0xFFFF, value >> 16 & 0xFFFFFF)


def readmemh_text(comment, records, width):
    digits = width // 4
    lines = [f"// {comment}"]
    lines += [f"{record:0{digits}x}" for record in records]
    return "\n".join(lines) + "\n"


def parse_readmemh(text):
    """Records of a $readmemh file without address markers."""
    records = []
    for line in text.splitlines():
        line = line.split("//")[0].strip()
        if line.startswith("@"):
            raise ValueError("address markers are not used in these files")
        records += [int(word.replace("_", ""), 16) for word in line.split()]
    return records


def patch_file_text(comment, model, patches):
    header = PatchHeader(model.tiles_x, model.tiles_y, len(patches), model.entries(), model.walk_cycles)
    return readmemh_text(comment, [header.pack()] + [patch.pack() for patch in patches], 128)


def read_patch_file(path):
    records = parse_readmemh(open(path).read())
    header = PatchHeader.unpack(records[0])
    if len(records) != header.patches + 1:
        raise ValueError(f"{path}: header says {header.patches} patches, file has {len(records) - 1}")
    return header, [Patch.unpack(record) for record in records[1:]]


def tile_records(model):
    records = []
    for (slice_index, local), tile in sorted(model.streams.items()):
        directory = tile.directory_entry()
        records.append(TileRecord(slice_index, local, directory.count, directory.tail_word,
                                  directory.tail_bits, tile.entries))
    return records


def directory_file_text(comment, model):
    records = tile_records(model)
    header = DirectoryHeader(len(records), sum(record.count for record in records))
    return readmemh_text(comment, [header.pack()] + [record.pack() for record in records], 64)


def read_directory_file(path):
    records = parse_readmemh(open(path).read())
    header = DirectoryHeader.unpack(records[0])
    if len(records) != header.tiles + 1:
        raise ValueError(f"{path}: header says {header.tiles} tiles, file has {len(records) - 1}")
    return header, [TileRecord.unpack(record) for record in records[1:]]
