"""Transaction-level model of media_top: interleaving, top registers and
host completions, over eight slice models."""

from .media import Media
from .slice import (CONFIG_READ, CONFIG_WRITE, READ, SUCCESS, UNSUPPORTED, WRITE,
                    Completion, SliceModel)

SLICES = 8
TOP_TARGET = 15
TOP_ID = 0x4D450008
CPL_CREDITS = 0x001
REQ_CREDITS = 0x002
UR_COUNT = 0x003


def slice_of(addr):
    block = addr >> 2
    return (block ^ (block >> 8) ^ (block >> 16)) & 7


class TopModel:
    def __init__(self):
        self.media = [Media() for _ in range(SLICES)]
        self.slices = [SliceModel(media) for media in self.media]
        self.ur_count = 0

    def reset(self):
        """Core reset of the whole design; media contents stay."""
        self.ur_count = 0
        for model in self.slices:
            model.reset()

    def unsupported(self):
        self.ur_count = min(self.ur_count + 1, 0xFFFF)
        return Completion(UNSUPPORTED)

    def request(self, opcode, addr, data=0):
        if opcode in (READ, WRITE):
            return self.slices[slice_of(addr)].request(opcode, addr, data)
        if opcode not in (CONFIG_READ, CONFIG_WRITE):
            return self.unsupported()
        target = (addr >> 12) & 0xF
        if target < SLICES:
            return self.slices[target].request(opcode, addr, data)
        if target != TOP_TARGET:
            return self.unsupported()
        index = addr & 0xFFF
        if opcode == CONFIG_WRITE:
            if index == UR_COUNT:
                self.ur_count = 0
            elif index not in (0x000, CPL_CREDITS, REQ_CREDITS):
                return self.unsupported()
            return Completion(SUCCESS)
        if index == 0x000:
            return Completion(SUCCESS, TOP_ID)
        if index == UR_COUNT:
            return Completion(SUCCESS, self.ur_count)
        if index in (CPL_CREDITS, REQ_CREDITS):
            return Completion(SUCCESS, 0, check_data=False)
        completion = self.unsupported()
        completion.data = 0
        completion.check_data = True
        return completion

    @staticmethod
    def host_beats(opcode, completion):
        """Host completion beats (256 bits each) for a completion."""
        if opcode == READ and completion.status != UNSUPPORTED:
            line = completion.data or 0
            return [line & ((1 << 256) - 1), line >> 256]
        if opcode == CONFIG_READ:
            return [completion.data or 0]
        return [0]
