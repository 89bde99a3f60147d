"""Transaction-level model of one media_slice as seen at its ports.

Requests are taken in spine order. Every accepted write is applied to the
media at once, which gives the same read data as the slice's pending table,
and a gap move is made as soon as its region has counted 64 writes.
"""

from .media import MASK32, Media

READ = 0
WRITE = 1
CONFIG_READ = 2
CONFIG_WRITE = 3

SUCCESS = 0
DATA_ERROR = 1
UNSUPPORTED = 2

SLICE_ID = 0x4D530001
IDLE_LIMIT_RESET = 256
MOVE_WRITES = 64
REGIONS = 8

TABLE_BASE = 0x001
IDLE_LIMIT = 0x002
FLUSH = 0x003
STATUS = 0x004
ERR_CORRECTED = 0x005
ERR_UNCORRECTED = 0x006
TABLE_MISSES = 0x007
GAP_MOVES = 0x008
REGION_BASE = 0x010
REGION_SIZE = 0x018
REGION_START = 0x020
REGION_GAP = 0x028
KEY_WINDOW = range(0x100, 0x200)

MASK28 = (1 << 28) - 1


class Completion:
    def __init__(self, status, data=None, check_data=True):
        self.status = status
        self.data = data
        self.check_data = check_data and data is not None

    def __repr__(self):
        data = "-" if self.data is None else "%x" % self.data
        return "Completion(status=%d, data=%s)" % (self.status, data)


class Region:
    def __init__(self):
        self.base = 0
        self.size = 0
        self.start = 0
        self.gap = 0
        self.writes = 0


def local_block(addr):
    return (addr >> 5) & ((1 << 29) - 1)


class SliceModel:
    def __init__(self, media=None):
        self.media = media if media is not None else Media()
        self.reset()

    def reset(self):
        """Core reset: registers and region pointers clear; media is kept."""
        self.table_base = 0
        self.idle_limit = IDLE_LIMIT_RESET
        self.err_corrected = 0
        self.err_uncorrected = 0
        self.gap_moves = 0
        self.regions = [Region() for _ in range(REGIONS)]

    # start-gap

    def physical_block(self, region_index, offset):
        region = self.regions[region_index]
        position = (offset + region.start) % region.size
        if position >= region.gap:
            position += 1
        return (region.base + position) & MASK32

    def move(self, region_index):
        region = self.regions[region_index]
        if region.gap > 0:
            self.media.copy_block(region.base + region.gap - 1, region.base + region.gap)
            region.gap -= 1
        else:
            self.media.copy_block(region.base + region.size, region.base)
            region.gap = region.size
            region.start = (region.start + 1) % region.size
        self.gap_moves = (self.gap_moves + 1) & MASK32

    def lookup(self, addr):
        """Physical block of a line address, or None for status 2."""
        entry = self.media.table_entry(self.table_base, local_block(addr))
        if not entry >> 31:
            return None, None
        region_index = (entry >> 28) & 7
        offset = entry & MASK28
        region = self.regions[region_index]
        if region.size == 0 or offset >= region.size:
            return None, None
        return region_index, self.physical_block(region_index, offset)

    # requests

    def request(self, opcode, addr, data=0):
        if opcode == READ:
            _, block = self.lookup(addr)
            if block is None:
                return Completion(UNSUPPORTED)
            return Completion(SUCCESS, self.media.read_line(block, addr & 3))
        if opcode == WRITE:
            region_index, block = self.lookup(addr)
            if block is None:
                return Completion(UNSUPPORTED)
            self.media.write_line(block, addr & 3, data)
            region = self.regions[region_index]
            region.writes += 1
            if region.writes % MOVE_WRITES == 0 and region.size > 1:
                self.move(region_index)
            return Completion(SUCCESS)
        if opcode == CONFIG_READ:
            return self.config_read(addr & 0xFFF)
        if opcode == CONFIG_WRITE:
            return self.config_write(addr & 0xFFF, data & ((1 << 64) - 1))
        return Completion(UNSUPPORTED)

    def config_read(self, index):
        value = None
        if index == 0x000:
            value = SLICE_ID
        elif index == TABLE_BASE:
            value = self.table_base
        elif index == IDLE_LIMIT:
            value = self.idle_limit
        elif index == FLUSH:
            value = 0
        elif index == ERR_CORRECTED:
            value = self.err_corrected
        elif index == ERR_UNCORRECTED:
            value = self.err_uncorrected
        elif index == GAP_MOVES:
            value = self.gap_moves
        elif REGION_BASE <= index < REGION_BASE + REGIONS:
            value = self.regions[index - REGION_BASE].base
        elif REGION_SIZE <= index < REGION_SIZE + REGIONS:
            value = self.regions[index - REGION_SIZE].size
        elif REGION_START <= index < REGION_START + REGIONS:
            value = self.regions[index - REGION_START].start
        elif REGION_GAP <= index < REGION_GAP + REGIONS:
            value = self.regions[index - REGION_GAP].gap
        elif index in KEY_WINDOW:
            value = 0
        elif index in (STATUS, TABLE_MISSES):
            # depends on timing inside the slice
            return Completion(SUCCESS, 0, check_data=False)
        else:
            return Completion(UNSUPPORTED, 0)
        return Completion(SUCCESS, value)

    def config_write(self, index, value):
        if index == TABLE_BASE:
            self.table_base = value & MASK32
        elif index == IDLE_LIMIT:
            self.idle_limit = value & 0xFFFF
        elif index == ERR_CORRECTED:
            self.err_corrected = 0
        elif index == ERR_UNCORRECTED:
            self.err_uncorrected = 0
        elif index == GAP_MOVES:
            self.gap_moves = 0
        elif REGION_BASE <= index < REGION_BASE + REGIONS:
            self.regions[index - REGION_BASE].base = value & MASK32
        elif REGION_SIZE <= index < REGION_SIZE + REGIONS:
            size = value & MASK28
            if size & (size - 1):
                # the final revision's randomizer permutes a power-of-two range only
                return Completion(UNSUPPORTED)
            region = self.regions[index - REGION_SIZE]
            region.size = size
            region.start = 0
            region.gap = region.size
            region.writes = 0
        elif REGION_START <= index < REGION_START + REGIONS:
            self.regions[index - REGION_START].start = value & MASK28
        elif REGION_GAP <= index < REGION_GAP + REGIONS:
            self.regions[index - REGION_GAP].gap = value & MASK28
        elif index in (0x000, FLUSH, STATUS, TABLE_MISSES) or index in KEY_WINDOW:
            pass
        else:
            return Completion(UNSUPPORTED)
        return Completion(SUCCESS)
