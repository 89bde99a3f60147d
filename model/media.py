"""Media contents as the slice sees them through its channel."""

MASK32 = 0xFFFFFFFF


def pattern_word(block, word):
    """Contents of a word that was never written: four 32-bit fields."""
    value = 0
    for field in range(4):
        mixed = (block * 0x9E3779B1 + word * 0x85EBCA77 + field * 0xC2B2AE3D + 0x27D4EB2F) & MASK32
        mixed ^= mixed >> 15
        value |= mixed << (32 * field)
    return value


def table_location(table_base, local_block):
    block = (table_base + (local_block >> 6)) & MASK32
    word = (local_block >> 2) & 0xF
    return block, word, local_block & 3


class Media:
    def __init__(self):
        self.words = {}

    def read_word(self, block, word):
        return self.words.get((block & MASK32, word), pattern_word(block & MASK32, word))

    def write_word(self, block, word, value):
        self.words[(block & MASK32, word)] = value

    def read_line(self, block, line):
        value = 0
        for k in range(4):
            value |= self.read_word(block, 4 * line + k) << (128 * k)
        return value

    def write_line(self, block, line, value):
        for k in range(4):
            self.write_word(block, 4 * line + k, (value >> (128 * k)) & ((1 << 128) - 1))

    def copy_block(self, source, destination):
        for word in range(16):
            self.write_word(destination, word, self.read_word(source, word))

    def preload_entry(self, table_base, local_block, entry):
        """Write one table entry; a table block first written here starts all zero."""
        block, word, index = table_location(table_base, local_block)
        if not any((block & MASK32, k) in self.words for k in range(16)):
            for k in range(16):
                self.write_word(block, k, 0)
        value = self.read_word(block, word)
        value &= ~(MASK32 << (32 * index))
        value |= (entry & MASK32) << (32 * index)
        self.write_word(block, word, value)

    def table_entry(self, table_base, local_block):
        block, word, index = table_location(table_base, local_block)
        return (self.read_word(block, word) >> (32 * index)) & MASK32
