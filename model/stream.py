from dataclasses import dataclass, field

WORD_BITS = 64
BLOCK_WORDS = 8
LAST_WORD = BLOCK_WORDS - 1
LAST_WORD_CODE_BITS = 46
LINK_SHIFT = LAST_WORD_CODE_BITS
LINK_BITS = 18
NO_BLOCK = (1 << LINK_BITS) - 1
BLOCK_CODE_BITS = LAST_WORD * WORD_BITS + LAST_WORD_CODE_BITS
WORD_MASK = (1 << WORD_BITS) - 1


def word_capacity(word):
    return LAST_WORD_CODE_BITS if word == LAST_WORD else WORD_BITS


def start_offset(x, y):
    return 8 * (((x >> 3) ^ y) % 8)


def block_word_address(buffer_base, block, word):
    """Word address (byte address bits 31:3) of a block word; buffer_base in bytes."""
    return (((buffer_base >> 6) + block) & ((1 << 26) - 1)) << 3 | word


def directory_word_address(dir_base, slice_index, local):
    return (dir_base >> 3) + slice_index * 256 + local


@dataclass(frozen=True)
class DirectoryEntry:
    head: int = NO_BLOCK
    count: int = 0
    tail_word: int = 0
    tail_bits: int = 0

    def pack(self):
        return self.head | self.count << 18 | self.tail_word << 36 | self.tail_bits << 40

    @classmethod
    def unpack(cls, value):
        if value >> 46 or value >> 39 & 1:
            raise ValueError(f"directory entry {value:016x} has reserved bits set")
        return cls(value & NO_BLOCK, value >> 18 & NO_BLOCK, value >> 36 & 7, value >> 40 & 63)


@dataclass
class TileStream:
    """Partial word, tail and block chain of one tile, as the slice keeps them."""
    x: int
    y: int
    blocks: list = field(default_factory=list)
    word: int = 0
    fill: int = 0
    partial: int = 0
    entries: int = 0
    code_bits: int = 0

    def __post_init__(self):
        self.fill = start_offset(self.x, self.y)

    @property
    def started(self):
        return bool(self.blocks)

    def append(self, value, length, allocate):
        """Add one code; return the words it completed as (block, word, data)."""
        emitted = []
        if not self.blocks:
            self.blocks.append(allocate())

        self.entries += 1
        self.code_bits += length
        while length:
            capacity = word_capacity(self.word)
            take = min(length, capacity - self.fill)
            self.partial |= (value & ((1 << take) - 1)) << self.fill
            self.fill += take
            value >>= take
            length -= take
            if self.fill < capacity:
                continue

            # a full word 7 links a fresh block even if no code follows yet
            data = self.partial
            block = self.blocks[-1]
            if self.word == LAST_WORD:
                next_block = allocate()
                data |= next_block << LINK_SHIFT
                self.blocks.append(next_block)
            emitted.append((block, self.word, data))
            self.word = (self.word + 1) % BLOCK_WORDS
            self.fill = 0
            self.partial = 0
        return emitted

    def flush_word(self):
        """The partial word written by the flush walk, or None."""
        if not self.blocks or self.fill == 0:
            return None
        data = self.partial
        if self.word == LAST_WORD:
            data |= NO_BLOCK << LINK_SHIFT
        return self.blocks[-1], self.word, data

    def directory_entry(self):
        if not self.blocks:
            return DirectoryEntry()
        return DirectoryEntry(self.blocks[0], len(self.blocks), self.word, self.fill)
