import random
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import check_image
import decode
import gen_cases
import hexfile
import stream
import tiles
import vlc
import workload
from frame import BumpAllocator, FrameModel, GrantReplay, Patch, run_frame
from vlc import Entry

SHAPES = [(x, y) for x in range(1, 65) for y in range(1, 65) if x * y <= 2048]


# TILE INTERLEAVE AND LOCAL INDEX

def test_eight_consecutive_tiles_use_eight_slices():
    for tiles_x in (8, 10, 16, 64):
        for x in range(tiles_x - 7):
            assert len({tiles.slice_of(x + i, 3) for i in range(8)}) == 8
        for y in range(57):
            assert len({tiles.slice_of(5, y + i) for i in range(8)}) == 8


def test_local_index_hand_values():
    # slice 0 of a 10-wide screen in raster order: (0,0) (8,0) (3,1) (6,2) (1,3) (9,3) (4,4) (7,5) (2,6) (5,7)
    order = [(0, 0), (8, 0), (3, 1), (6, 2), (1, 3), (9, 3), (4, 4), (7, 5), (2, 6), (5, 7)]
    for local, (x, y) in enumerate(order):
        assert tiles.slice_of(x, y) == 0
        assert tiles.local_index(x, y, 10) == local
    assert tiles.local_index(0, 8, 10) == 10
    assert tiles.local_index(63, 31, 64) == 255
    assert tiles.local_index(31, 63, 32) == 255


def test_local_index_is_raster_rank_within_group():
    for tiles_x, tiles_y in SHAPES[::7]:
        rank = {}
        for y in range(tiles_y):
            for x in range(tiles_x):
                key = (tiles.slice_of(x, y), y >> 3)
                expected = (y >> 3) * tiles_x + rank.get(key, 0)
                rank[key] = rank.get(key, 0) + 1
                assert tiles.local_index(x, y, tiles_x) == expected, (tiles_x, tiles_y, x, y)


def test_every_shape_has_unique_locals_below_256():
    largest = 0
    for tiles_x, tiles_y in SHAPES:
        seen = set()
        for y in range(tiles_y):
            for x in range(tiles_x):
                key = (tiles.slice_of(x, y), tiles.local_index(x, y, tiles_x))
                assert key[1] < tiles.LOCAL_TILES, (tiles_x, tiles_y, x, y)
                assert key not in seen, (tiles_x, tiles_y, x, y)
                seen.add(key)
                largest = max(largest, key[1])
    assert largest == 255


# DISTRIBUTOR WALK

def test_walk_cycles_of_small_boxes():
    sizes = {(8, 1): [8], (1, 8): [8], (2, 2): [4], (3, 2): [6], (2, 3): [6], (1, 4): [4],
             (4, 2): [7, 1], (2, 4): [7, 1], (3, 3): [6, 3], (9, 1): [8, 1], (1, 9): [8, 1]}
    for (width, height), split in sizes.items():
        for x0, y0 in ((0, 0), (3, 5), (17, 2)):
            cycles = tiles.walk(x0, y0, x0 + width - 1, y0 + height - 1)
            assert [len(cycle) for cycle in cycles] == split, (width, height, x0, y0)


def test_walk_is_raster_order_cut_at_repeats():
    rng = random.Random(3)
    for _ in range(300):
        x0, y0 = rng.randrange(60), rng.randrange(60)
        x1, y1 = x0 + rng.randrange(5), y0 + rng.randrange(5)
        cycles = tiles.walk(x0, y0, x1, y1)
        raster = [(x, y) for y in range(y0, y1 + 1) for x in range(x0, x1 + 1)]
        assert [tile for cycle in cycles for tile in cycle] == raster
        for number, cycle in enumerate(cycles):
            slices = [tiles.slice_of(*tile) for tile in cycle]
            assert len(set(slices)) == len(slices)
            if number + 1 < len(cycles):
                assert tiles.slice_of(*cycles[number + 1][0]) in slices


# ENTRY CODE

def test_code_known_values():
    assert vlc.encode(Entry(0x12345, 0x155, 0x2AA), None) == (0xAA95548D17, 40)
    previous = Entry(100, 50, 60)
    assert vlc.encode(Entry(103, 50, 60), previous) == (0x8, 4)
    assert vlc.encode(Entry(164, 42, 67), previous) == (0x78FD, 16)
    assert vlc.encode(Entry(101, 1023, 0), previous) == (0x3FF02, 28)
    assert vlc.encode(Entry(165, 50, 60), previous) == (0xF03200297, 40)


def test_class_boundaries():
    previous = Entry(1000, 500, 300)
    cases = [
        (Entry(1004, 500, 300), 0), (Entry(1005, 500, 300), 1),
        (Entry(1001, 501, 300), 1), (Entry(1001, 500, 299), 1),
        (Entry(1064, 500, 300), 1), (Entry(1065, 500, 300), 3),
        (Entry(1064, 600, 300), 2), (Entry(1065, 600, 300), 3),
        (Entry(1001, 492, 300), 1), (Entry(1001, 491, 300), 2),
        (Entry(1001, 507, 300), 1), (Entry(1001, 508, 300), 2),
        (Entry(1001, 500, 292), 1), (Entry(1001, 500, 291), 2),
        (Entry(1001, 500, 307), 1), (Entry(1001, 500, 308), 2),
    ]
    for entry, expected in cases:
        assert vlc.choose_class(entry, previous) == expected, entry
        value, length = vlc.encode(entry, previous)
        assert length == vlc.CODE_LENGTHS[expected] and value >> length == 0
        assert vlc.decode(value, previous) == (entry, length)
    assert vlc.choose_class(Entry(1001, 500, 300), None) == 3


def test_code_round_trip_random():
    rng = random.Random(5)
    for _ in range(20000):
        previous = Entry(rng.randrange(1 << 17), rng.randrange(1024), rng.randrange(1024))
        near = rng.random() < 0.7
        entry = Entry(previous.patch + rng.randint(1, 70 if near else 5000),
                      min(max(previous.first + rng.randint(-9, 9), 0), 1023) if near else rng.randrange(1024),
                      min(max(previous.count + rng.randint(-9, 9), 0), 1023) if near else rng.randrange(1024))
        value, length = vlc.encode(entry, previous)
        noise = rng.getrandbits(24) << length
        assert vlc.decode(value | noise, previous) == (entry, length)


# PACKING AND LINKING

def allocator(blocks):
    queue = list(blocks)
    return lambda: queue.pop(0)


def test_start_offset_hand_values():
    offsets = {(0, 0): 0, (7, 0): 0, (8, 0): 8, (0, 1): 8, (8, 1): 0, (63, 0): 56, (9, 6): 56,
               (24, 3): 0, (31, 10): 8, (50, 12): 16, (17, 1): 24, (40, 33): 32, (56, 7): 0, (63, 63): 0}
    for (x, y), offset in offsets.items():
        assert stream.start_offset(x, y) == offset, (x, y)


def test_start_offsets_spread_evenly_in_aligned_boxes():
    # Only the tallest screen of each width is walked. Neither the offset nor
    # the local index depends on tiles_y, so every box of a shorter screen is
    # among these.
    box_shapes = [(8, 8), (8, 16), (8, 24), (8, 32), (16, 8), (16, 16)]
    for tiles_x in range(8, tiles.MAX_SIDE + 1):
        tiles_y = min(tiles.MAX_SIDE, tiles.MAX_TILES // tiles_x)

        # boxes on the 8-tile grid
        for width, height in box_shapes:
            expected = sorted(list(range(0, 64, 8)) * (width * height // 64))
            for top in range(0, tiles_y - height + 1, 8):
                for left in range(0, tiles_x - width + 1, 8):
                    offsets = {}
                    for y in range(top, top + height):
                        for x in range(left, left + width):
                            offsets.setdefault(tiles.slice_of(x, y), []).append(stream.start_offset(x, y))
                    assert len(offsets) == tiles.SLICES
                    for slice_offsets in offsets.values():
                        assert sorted(slice_offsets) == expected, (tiles_x, width, height, left, top)

        # rows of 64 columns
        if tiles_x == 64:
            for y in range(tiles_y):
                offsets = {}
                for x in range(tiles_x):
                    offsets.setdefault(tiles.slice_of(x, y), []).append(stream.start_offset(x, y))
                for slice_offsets in offsets.values():
                    assert sorted(slice_offsets) == list(range(0, 64, 8)), (tiles_x, y)


def test_pack_start_offset_and_exact_word():
    tile = stream.TileStream(x=17, y=1)
    assert tile.fill == 24
    assert tile.append((1 << 40) - 1, 40, allocator([9])) == [(9, 0, 0xFFFFFFFFFF000000)]
    assert (tile.word, tile.fill, tile.partial) == (1, 0, 0)
    assert tile.flush_word() is None
    assert tile.directory_entry() == stream.DirectoryEntry(9, 1, 1, 0)


def test_pack_40_bit_code_with_word_6_at_63_bits():
    tile = stream.TileStream(x=0, y=0, blocks=[4], word=6)
    tile.fill = 63
    tile.partial = 0x5555555555555555 >> 1
    assert tile.append(0xA5A5A5A5A5, 40, allocator([])) == [(4, 6, 0xAAAAAAAAAAAAAAAA)]
    assert (tile.word, tile.fill, tile.partial) == (7, 39, 0x52D2D2D2D2)
    assert tile.flush_word() == (4, 7, 0xFFFFC052D2D2D2D2)
    assert tile.append(0xFFFF, 16, allocator([5])) == [(4, 7, 0x00017FD2D2D2D2D2)]
    assert (tile.blocks, tile.word, tile.fill, tile.partial) == ([4, 5], 0, 9, 0x1FF)
    assert tile.directory_entry() == stream.DirectoryEntry(4, 2, 0, 9)


def test_pack_code_ending_at_word_7_bit_46():
    tile = stream.TileStream(x=0, y=0, blocks=[6], word=7)
    tile.fill = 30
    tile.partial = 0x3FFFFFFF
    assert tile.append(0xBEEF, 16, allocator([0x2ABCD])) == [(6, 7, 0xAAF36FBBFFFFFFFF)]
    assert (tile.blocks, tile.word, tile.fill, tile.partial) == ([6, 0x2ABCD], 0, 0, 0)
    assert tile.flush_word() is None
    assert tile.directory_entry().pack() == 0x0000000000080006
    assert tile.directory_entry() == stream.DirectoryEntry(6, 2, 0, 0)


def test_block_capacity_and_link_position():
    assert stream.BLOCK_CODE_BITS == 494
    tile = stream.TileStream(x=0, y=0)
    words = []
    blocks = allocator([0x3FFFE, 0x00001, 0x2AAAA])
    for _ in range(23):
        words += tile.append(0xA, 4, blocks)
    for _ in range(70):
        words += tile.append(0xFFFF, 16, blocks)
    assert [word for _, word, _ in words] == list(range(8)) + list(range(8)) + [0, 1, 2]
    assert words[7] == (0x3FFFE, 7, 0x00007FFFFFFFFFFF)
    assert words[15] == (0x00001, 7, 0xAAAABFFFFFFFFFFF)
    assert words[1] == (0x3FFFE, 1, 0xFFFFFFFFFAAAAAAA)
    assert tile.directory_entry() == stream.DirectoryEntry(0x3FFFE, 3, 3, 32)
    assert tile.directory_entry().pack() == 0x00002030000FFFFE


def test_directory_entry_fields():
    entry = stream.DirectoryEntry(head=0x12345, count=0x00ABC, tail_word=5, tail_bits=45)
    assert entry.pack() == 0x00002D502AF12345
    assert stream.DirectoryEntry.unpack(entry.pack()) == entry
    assert stream.DirectoryEntry().pack() == 0x000000000003FFFF


def test_addresses():
    assert stream.block_word_address(0x10000, 3, 5) == (0x10000 + 3 * 64 + 5 * 8) >> 3
    assert stream.directory_word_address(0x4000, 6, 200) == (0x4000 + 6 * 2048 + 200 * 8) >> 3


def test_flush_writes_partial_word_7_with_link_all_ones():
    model = FrameModel(8, 1)
    for number in range(12):
        model.add_patch(Patch(number * 100, number, number, 0, 0, 0, 0))
    model.flush()
    tile = model.streams[(0, 0)]
    assert (tile.word, tile.fill) == (7, 12 * 40 - 448)
    address = stream.block_word_address(model.buffer_base, tile.blocks[0], 7)
    assert model.memory[address] >> 46 == 0x3FFFF
    assert (model.memory[address] & ((1 << 46) - 1)) >> (12 * 40 - 448) == 0


# FRAMES AND DECODER

def random_patches(rng, tiles_x, tiles_y, number):
    index = rng.randrange(100)
    patches = []
    for _ in range(number):
        index += rng.choice([1, 1, 2, 3, 40, 65, 300])
        width = rng.randint(1, min(tiles_x, rng.choice([1, 2, 3, 8, 20])))
        height = rng.randint(1, min(tiles_y, rng.choice([1, 2, 3, 8, 20])))
        x0 = rng.randrange(tiles_x - width + 1)
        y0 = rng.randrange(tiles_y - height + 1)
        if rng.random() < 0.5 and patches:
            first = min(max(patches[-1].first + rng.randint(-9, 9), 0), 1023)
            count = min(max(patches[-1].count + rng.randint(-9, 9), 0), 1023)
        else:
            first, count = rng.randrange(1024), rng.randrange(1024)
        patches.append(Patch(index, first, count, x0, y0, x0 + width - 1, y0 + height - 1))
    return patches


class ShuffledAllocator:
    def __init__(self, rng):
        self.free = list(range(0, 60000))
        rng.shuffle(self.free)

    def __call__(self, slice_index, local):
        return self.free.pop()


def test_round_trip_random_frames():
    rng = random.Random(7)
    for trial in range(40):
        tiles_x, tiles_y = rng.choice(SHAPES) if trial % 4 else rng.choice([(64, 32), (32, 64), (10, 7), (1, 1)])
        buffer_base = rng.randrange(1 << 20) << 10
        dir_base = rng.randrange(1 << 18) << 14
        if dir_base <= buffer_base + 60000 * 64 and buffer_base <= dir_base + 16384:
            dir_base = buffer_base + (1 << 26)
        model = run_frame(tiles_x, tiles_y, random_patches(rng, tiles_x, tiles_y, rng.randint(1, 400)),
                          allocate=ShuffledAllocator(rng), buffer_base=buffer_base, dir_base=dir_base)
        results = decode.decode_image(model.memory, tiles_x, tiles_y, buffer_base, dir_base)
        assert decode.compare(model, results) == []
        assert set(results) == set(model.sent)
        assert sum(len(result.entries) for result in results.values()) == model.entries()


def test_decoder_catches_damaged_images():
    rng = random.Random(9)
    model = run_frame(16, 8, random_patches(rng, 16, 8, 300))
    base, directory = model.buffer_base, model.dir_base
    assert decode.compare(model, decode.decode_image(model.memory, 16, 8, base, directory)) == []

    key, tile = max(model.streams.items(), key=lambda item: len(item[1].blocks))
    assert len(tile.blocks) >= 3
    slice_index, local = key
    entry_address = stream.directory_word_address(directory, slice_index, local)
    link_address = stream.block_word_address(base, tile.blocks[0], 7)
    head_address = stream.block_word_address(base, tile.blocks[0], 0)
    damages = {
        "missing word": lambda memory: memory.pop(stream.block_word_address(base, tile.blocks[1], 3)),
        "count too high": lambda memory: memory.__setitem__(entry_address, memory[entry_address] + (1 << 18)),
        "count too low": lambda memory: memory.__setitem__(entry_address, memory[entry_address] - (1 << 18)),
        "link changed": lambda memory: memory.__setitem__(link_address, memory[link_address] ^ (1 << 50)),
        "offset bits set": lambda memory: memory.__setitem__(head_address, memory[head_address] | 1),
        "tail bits lower": lambda memory: memory.__setitem__(entry_address, memory[entry_address] - (4 << 40)),
        "code bit flipped": lambda memory: memory.__setitem__(head_address, memory[head_address] ^ 1 << 63),
    }
    for name, damage in damages.items():
        memory = dict(model.memory)
        damage(memory)
        try:
            results = decode.decode_image(memory, 16, 8, base, directory)
        except decode.StreamError:
            continue
        assert decode.compare(model, results), name


def test_grant_replay_reproduces_block_numbers():
    rng = random.Random(11)
    patches = random_patches(rng, 40, 20, 300)
    grants = {slice_index: [] for slice_index in range(tiles.SLICES)}
    bump = BumpAllocator(1000)

    def recording(slice_index, local):
        block = bump(slice_index, local)
        grants[slice_index].append(block)
        return block

    first = run_frame(40, 20, patches, allocate=recording)
    replay = GrantReplay(grants)
    second = run_frame(40, 20, patches, allocate=replay)
    assert first.memory == second.memory
    assert sum(len(blocks) for blocks in grants.values()) == bump.next_block - 1000 > 8
    assert all(not blocks for blocks in replay.grants.values())


# CASE FILES AND WORKLOAD

def test_committed_cases_match_generator():
    for name in gen_cases.CASES:
        for file_name, text in gen_cases.case_files(name).items():
            path = gen_cases.CASES_DIR / file_name
            assert path.read_text() == text, f"{file_name} is out of date, run python3 model/gen_cases.py"


def test_case_files_decode_to_directory_records():
    for name in gen_cases.CASES:
        header, patches = hexfile.read_patch_file(gen_cases.CASES_DIR / f"{name}.hex")
        directory_header, records = hexfile.read_directory_file(gen_cases.CASES_DIR / f"{name}_dir.hex")
        assert len(hexfile.parse_readmemh((gen_cases.CASES_DIR / f"{name}.hex").read_text())) <= 600
        model = run_frame(header.tiles_x, header.tiles_y, patches)
        assert (header.entries, header.walk_cycles) == (model.entries(), model.walk_cycles)
        results = decode.decode_image(model.memory, header.tiles_x, header.tiles_y, model.buffer_base, model.dir_base)
        decoded = {(record.slice_index, record.local): record for record in records}
        assert set(decoded) == set(results)
        for key, result in results.items():
            record = decoded[key]
            assert (record.count, record.tail_word, record.tail_bits, record.entries) == (
                result.directory.count, result.directory.tail_word, result.directory.tail_bits,
                len(result.entries))
        assert directory_header.blocks == sum(record.count for record in records)


def code_positions(case):
    """(block, bit in block, code length) at the start of every code of every tile."""
    screen = tiles.tile_map(case.model.tiles_x, case.model.tiles_y)
    for key, entries in case.model.sent.items():
        position = stream.start_offset(*screen[key])
        previous = None
        for entry in entries:
            length = vlc.encode(entry, previous)[1]
            yield divmod(position, stream.BLOCK_CODE_BITS) + (length,)
            position += length
            previous = entry


def test_hazards_case_reaches_its_corners():
    case = gen_cases.hazards()
    starts = set(code_positions(case))
    assert any(in_block == 6 * 64 + 62 and length == 40 for _, in_block, length in starts)
    for length in vlc.CODE_LENGTHS:
        assert (stream.BLOCK_CODE_BITS - length, length) in {(in_block, size) for _, in_block, size in starts}
    ends = [tile.directory_entry() for tile in case.model.streams.values()]
    assert any(entry.count >= 2 and (entry.tail_word, entry.tail_bits) == (0, 0) for entry in ends)
    assert any(entry.tail_word > 0 and entry.tail_bits == 0 for entry in ends)


def test_check_image_command():
    case = gen_cases.CASES_DIR / "shape10x7.hex"
    header, patches = hexfile.read_patch_file(case)
    model = run_frame(header.tiles_x, header.tiles_y, patches, allocate=ShuffledAllocator(random.Random(4)),
                      buffer_base=0x200000, dir_base=0x8000)
    lines = [f"{address << 3:08x} {data:016x}" for address, data in model.memory.items()]
    command = [sys.executable, str(Path(check_image.__file__)), str(case), "", "--buffer-base", "0x200000",
               "--dir-base", "0x8000"]
    with tempfile.TemporaryDirectory() as folder:
        good = Path(folder) / "good.txt"
        good.write_text("\n".join(lines) + "\n")
        bad = Path(folder) / "bad.txt"
        bad.write_text("\n".join(lines[1:]) + "\n")
        command[3] = str(good)
        passing = subprocess.run(command, capture_output=True, text=True)
        command[3] = str(bad)
        failing = subprocess.run(command, capture_output=True, text=True)
    assert passing.returncode == 0 and "70 tiles" in passing.stdout and "all match" in passing.stdout
    assert failing.returncode == 1


def test_workload_mean_code_in_range():
    model = workload.measure(64, 32, workload.generate(seed=1, patches=8192))
    assert model.entries() == 8 * model.walk_cycles == 8 * 8192
    assert 27.5 <= model.code_bits() / model.entries() <= 28.0


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAILED {name}: {type(error).__name__}: {error}")
        else:
            print(f"passed {name}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
