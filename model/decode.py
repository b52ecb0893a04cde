from dataclasses import dataclass

import stream
import tiles
import vlc


class StreamError(Exception):
    pass


@dataclass
class TileResult:
    directory: stream.DirectoryEntry
    blocks: list
    entries: list


def read_word(memory, address, what):
    if address not in memory:
        raise StreamError(f"{what}: word {address:08x} was never written")
    return memory[address]


def tile_bits(memory, directory, buffer_base, where):
    """Collect a tile's code bits from head to tail; return (bits, length, blocks)."""
    if directory.count == 0:
        raise StreamError(f"{where}: head {directory.head:05x} with block count 0")
    if directory.tail_bits >= stream.word_capacity(directory.tail_word):
        raise StreamError(f"{where}: tail bits {directory.tail_bits} exceed word {directory.tail_word}")

    bits = 0
    length = 0
    blocks = [directory.head]
    for position in range(directory.count):
        block = blocks[-1]
        last = position == directory.count - 1
        for word in range(stream.BLOCK_WORDS):
            capacity = stream.word_capacity(word)
            if last and word == directory.tail_word:
                if directory.tail_bits:
                    data = read_word(memory, stream.block_word_address(buffer_base, block, word), where)
                    check_tail_word(data, word, directory.tail_bits, where)
                    bits |= (data & ((1 << directory.tail_bits) - 1)) << length
                    length += directory.tail_bits
                break

            data = read_word(memory, stream.block_word_address(buffer_base, block, word), where)
            bits |= (data & ((1 << capacity) - 1)) << length
            length += capacity
            if word == stream.LAST_WORD:
                link = data >> stream.LINK_SHIFT
                if link == stream.NO_BLOCK:
                    raise StreamError(f"{where}: block {position} of {directory.count} has no link")
                blocks.append(link)
    return bits, length, blocks


def check_tail_word(data, word, tail_bits, where):
    capacity = stream.word_capacity(word)
    if data >> tail_bits & ((1 << (capacity - tail_bits)) - 1):
        raise StreamError(f"{where}: bits above the tail in word {word} are not zero")
    if word == stream.LAST_WORD and data >> stream.LINK_SHIFT != stream.NO_BLOCK:
        raise StreamError(f"{where}: partial word 7 link is not all ones")


def decode_codes(bits, length, offset, where):
    if bits & ((1 << offset) - 1):
        raise StreamError(f"{where}: start offset bits are not zero")

    entries = []
    previous = None
    position = offset
    while position < length:
        code_length = vlc.code_length(bits >> position)
        if position + code_length > length:
            raise StreamError(f"{where}: code at bit {position} runs past the tail")
        try:
            entry, _ = vlc.decode(bits >> position, previous)
        except ValueError as error:
            raise StreamError(f"{where}: {error}") from None
        entries.append(entry)
        previous = entry
        position += code_length
    return entries


def decode_tile(memory, directory, x, y, buffer_base, where="tile"):
    bits, length, blocks = tile_bits(memory, directory, buffer_base, where)
    offset = stream.start_offset(x, y)
    if length < offset:
        raise StreamError(f"{where}: stream ends inside the start offset")
    return TileResult(directory, blocks[:directory.count], decode_codes(bits, length, offset, where))


def decode_image(memory, tiles_x, tiles_y, buffer_base, dir_base):
    """Decode every tile's stream, starting from the directory.

    Returns {(slice, local): TileResult} for the non-empty tiles. An entry
    outside the screen must be empty, and no block may belong to two tiles.
    """
    screen = tiles.tile_map(tiles_x, tiles_y)
    results = {}
    owners = {}
    for slice_index in range(tiles.SLICES):
        for local in range(tiles.LOCAL_TILES):
            where = f"slice {slice_index} local {local}"
            address = stream.directory_word_address(dir_base, slice_index, local)
            try:
                directory = stream.DirectoryEntry.unpack(read_word(memory, address, where))
            except ValueError as error:
                raise StreamError(f"{where}: {error}") from None

            if directory.head == stream.NO_BLOCK:
                if directory != stream.DirectoryEntry():
                    raise StreamError(f"{where}: empty tile with nonzero fields {directory}")
                continue
            if (slice_index, local) not in screen:
                raise StreamError(f"{where}: tile outside the screen has a stream")

            x, y = screen[(slice_index, local)]
            result = decode_tile(memory, directory, x, y, buffer_base, where)
            for block in result.blocks:
                if block in owners:
                    raise StreamError(f"{where}: block {block} also belongs to {owners[block]}")
                owners[block] = where
            results[(slice_index, local)] = result
    return results


def first_difference(got, sent):
    for index, (left, right) in enumerate(zip(got, sent)):
        if left != right:
            return index
    return min(len(got), len(sent))


def compare(model, results):
    """Differences between a frame model and a decoded image, as text lines."""
    problems = []
    for key in sorted(set(model.sent) | set(results)):
        where = f"slice {key[0]} local {key[1]}"
        sent = model.sent.get(key, [])
        result = results.get(key)
        got = result.entries if result else []
        if got != sent:
            problems.append(f"{where}: {len(got)} entries decoded, {len(sent)} sent, "
                            f"first difference at entry {first_difference(got, sent)}")
            continue

        expected = model.streams[key].directory_entry()
        found = result.directory
        if (found.count, found.tail_word, found.tail_bits) != (expected.count, expected.tail_word, expected.tail_bits):
            problems.append(f"{where}: directory {found}, expected {expected}")
    return problems
