"""Node load stream and the slices' SRAM contents."""

from .layout import NODE_CAPACITY, SLICES, bank_of, local_of, slice_of, sram_address

HALF_MASK = (1 << 128) - 1


def beats_of(word):
    return word & HALF_MASK, word >> 128


class SliceMemory:
    """Four SRAMs per slice: two banks deep (local bit 8), two halves wide."""

    def __init__(self):
        self.srams = [[[[None] * 256 for _half in range(2)] for _bank in range(2)]
                      for _slice in range(SLICES)]

    def write(self, node, word):
        low, high = beats_of(word)
        halves = self.srams[slice_of(node)][bank_of(node)]
        halves[0][sram_address(node)] = low
        halves[1][sram_address(node)] = high

    def read(self, node):
        halves = self.srams[slice_of(node)][bank_of(node)]
        low = halves[0][sram_address(node)]
        high = halves[1][sram_address(node)]
        if low is None or high is None:
            return None
        return high << 128 | low


class LoadStream:
    """The top's position counter and each slice's held low beat."""

    def __init__(self, memory=None, start=0):
        self.memory = memory if memory is not None else SliceMemory()
        self.held = [None] * SLICES
        self.writes = 0
        self.reset(start)

    def reset(self, start):
        self.node = start % NODE_CAPACITY
        self.high = False
        self.held = [None] * SLICES

    def restart(self, start):
        # The position moves. A low beat still held in a slice stays there, but
        # no later high beat can match it before the same node's new low beat.
        self.node = start % NODE_CAPACITY
        self.high = False

    def beat(self, data):
        target = slice_of(self.node)
        if not self.high:
            self.held[target] = (local_of(self.node), data)
            self.high = True
            return
        held = self.held[target]
        if held is not None and held[0] == local_of(self.node):
            self.memory.write(self.node, data << 128 | held[1])
            self.writes += 1
        self.held[target] = None
        self.high = False
        self.node = (self.node + 1) % NODE_CAPACITY

    def load(self, words):
        for word in words:
            low, high = beats_of(word)
            self.beat(low)
            self.beat(high)

    def status(self):
        """LOAD_STATUS: next node index and the held-half flag."""
        return self.node | int(self.high) << 11
