from dataclasses import dataclass

CHIPLETS = 4
SLICES = 4
WINDOW_PAGES = 16384
SLICE_PAGES = WINDOW_PAGES // SLICES
COUNT_MAX = 255
CANDIDATE_DEPTH = 32
WORD_MASK = 0xFFFF_FFFF

# link request opcodes
OP_SAMPLE = 1
OP_LOOKUP = 2
OP_FREEZE_ACK = 3
OP_HOME_ACK = 4

# link response opcodes
OP_RSP_HOME = 1
OP_RSP_PENDING = 2
OP_RSP_OUTSIDE = 3
OP_FREEZE = 4
OP_HOME = 5

# register map
REG_ID = 0x000
REG_CTRL = 0x001
REG_STATUS = 0x002
REG_ERROR = 0x003
REG_WINDOW = 0x004
REG_FRAME_BASE = 0x005
REG_THRESHOLD = 0x006
REG_EPOCH_CYCLES = 0x007
REG_ACK_TIMEOUT = 0x008
REG_COUNT_INDEX = 0x020
REG_COUNT_DATA = 0x021
REG_TABLE_INDEX = 0x022
REG_TABLE_DATA = 0x023
PPU_ID = 0x5050_5501

COUNTER_ADDRESSES = {
    "SAMPLES": 0x010,
    "LOOKUPS": 0x011,
    "INSTALLS": 0x012,
    "OUTSIDE": 0x013,
    "BAD_OPCODES": 0x014,
    "UPDATES": 0x015,
    "CANDIDATE_INSERTS": 0x016,
    "CANDIDATE_DROPS": 0x017,
    "EPOCHS": 0x018,
    "SKIPPED_BATCHES": 0x019,
    "SWAPS_DONE": 0x01A,
    "SWAPS_FAILED": 0x01B,
    "STRAY_ACKS": 0x01C,
}

# error bits
ERROR_CONFIG = 1 << 0
ERROR_AXI = 1 << 1
ERROR_FREEZE_TIMEOUT = 1 << 2
ERROR_HOME_TIMEOUT = 1 << 3

BURSTS_PER_PAGE = 128
BURST_BYTES = 512
BEATS_PER_BURST = 16
READ_BEATS = 2 * BURSTS_PER_PAGE * BEATS_PER_BURST
OKAY = 0

# a failed copy waits at least this long for its read beats
READ_WAIT_FLOOR = 1 << 16


def encode(opcode, field, page):
    return (opcode << 29) | (field << 27) | (page & 0x7FF_FFFF)


def decode(word):
    return (word >> 29) & 0x7, (word >> 27) & 0x3, word & 0x7FF_FFFF


def frame_address(frame_base, chiplet, index):
    return (frame_base << 32) | (chiplet << 30) | (index << 16)


def copy_bursts(frame_base, p_index, q_index, x, y):
    reads = []
    writes = []
    for k in range(BURSTS_PER_PAGE):
        offset = k * BURST_BYTES
        reads.append(frame_address(frame_base, x, p_index) + offset)
        reads.append(frame_address(frame_base, y, q_index) + offset)
        writes.append(frame_address(frame_base, y, p_index) + offset)
        writes.append(frame_address(frame_base, x, q_index) + offset)
    return reads, writes


def read_beat_errors(beats):
    # beats are framed by count, so a wrong flag never moves the bursts behind it
    errors = []
    for number, (response, last) in enumerate(beats):
        counted_last = number % BEATS_PER_BURST == BEATS_PER_BURST - 1
        if response != OKAY or last != counted_last:
            errors.append(number)
    return errors


@dataclass
class Candidate:
    page: int
    home: int
    target: int
    key: int


class Slice:

    def __init__(self, depth=CANDIDATE_DEPTH):
        self.depth = depth
        self.counts = {}
        self.candidates = []
        self.updates = 0
        self.inserts = 0
        self.drops = 0

    def read(self, page):
        return list(self.counts.get(page, [0] * CHIPLETS))

    def read_word(self, page):
        word = 0
        for chiplet, count in enumerate(self.read(page)):
            word |= count << (8 * chiplet)
        return word

    def sample(self, page, requester, home, threshold):
        counts = self.counts.setdefault(page, [0] * CHIPLETS)
        counts[requester] = min(counts[requester] + 1, COUNT_MAX)
        self.updates += 1

        total = sum(counts)
        winner = None
        for chiplet, count in enumerate(counts):
            if 2 * count > total and count > threshold:
                winner = chiplet

        listed = self._position(page)
        if winner is None or winner == home:
            if listed is not None:
                del self.candidates[listed]
            return
        entry = Candidate(page, home, winner, counts[winner])
        if listed is not None:
            del self.candidates[listed]
            self._place(entry)
            return
        if len(self.candidates) < self.depth:
            self._place(entry)
            self.inserts += 1
        elif entry.key > self.candidates[-1].key:
            self.candidates.pop()
            self._place(entry)
            self.inserts += 1
            self.drops += 1
        else:
            self.drops += 1

    def _position(self, page):
        for position, entry in enumerate(self.candidates):
            if entry.page == page:
                return position
        return None

    def _place(self, entry):
        position = 0
        while position < len(self.candidates) and self.candidates[position].key >= entry.key:
            position += 1
        self.candidates.insert(position, entry)

    def end_epoch(self, discard=False):
        listed = [] if discard else list(self.candidates)
        self.candidates = []
        self.counts = {}
        return listed


class RemapTable:

    def __init__(self):
        self.home = [0] * WINDOW_PAGES
        self.placed = [False] * WINDOW_PAGES
        self.pending = [False] * WINDOW_PAGES

    def lookup(self, link, index):
        if self.pending[index]:
            return OP_RSP_PENDING, 0, False
        if self.placed[index]:
            return OP_RSP_HOME, self.home[index], False
        self.placed[index] = True
        self.home[index] = link
        return OP_RSP_HOME, link, True

    def read_word(self, index):
        return (self.pending[index] << 3) | (self.placed[index] << 2) | self.home[index]

    def mark_pending(self, index):
        self.pending[index] = True

    def set_home(self, index, home):
        self.home[index] = home

    def clear_pending(self, index):
        self.pending[index] = False


class Swap:

    def __init__(self, p, q):
        self.p = p
        self.q = q
        self.step = 1
        self.waiting = set()
        self.started = 0
        self.failed = False
        # wait of a failed copy for its missing read beats, None without limit
        self.error_at = None
        self.limit = None
        self.complete = True

    @property
    def pages(self):
        return (self.p.index, self.q.index)


@dataclass
class BatchEntry:
    index: int
    home: int
    target: int
    key: int


class Ppu:

    def __init__(self, depth=CANDIDATE_DEPTH):
        self.depth = depth
        self.memory = {}
        self.core_reset()

    def core_reset(self):
        self.slices = [Slice(self.depth) for _ in range(SLICES)]
        self.table = RemapTable()
        self.outbound = [[] for _ in range(CHIPLETS)]
        self.counters = dict.fromkeys(COUNTER_ADDRESSES, 0)
        self.enable = False
        self.error = 0
        self.window = 0
        self.frame_base = 0
        self.threshold = 0x10
        self.epoch_cycles = 0
        self.ack_timeout = 0x0001_0000
        self.count_data = 0
        self.table_data = 0
        self.now = 0
        self.timer = 0
        self.batch = None
        self.swaps = []
        self.swap = None
        self.owed = set()
        self.axi_fault = False
        self.read_beats = None
        self.responses_held = False

    def _count(self, name):
        self.counters[name] = (self.counters[name] + 1) & WORD_MASK

    def _index(self, page):
        if page >> 14 != self.window:
            return None
        return page & (WINDOW_PAGES - 1)

    # link requests

    def request(self, link, word):
        if not self.enable:
            return False
        opcode, field, page = decode(word)
        if opcode == OP_SAMPLE:
            self.sample(link, page, field)
        elif opcode == OP_LOOKUP:
            self.lookup(link, page)
        elif opcode in (OP_FREEZE_ACK, OP_HOME_ACK):
            self.ack(link, opcode, page)
        else:
            self._count("BAD_OPCODES")
        return True

    def sample(self, link, page, requester):
        index = self._index(page)
        if index is None:
            self._count("OUTSIDE")
            return
        self._count("SAMPLES")
        piece = self.slices[index & 3]
        before = (piece.inserts, piece.drops)
        piece.sample(index >> 2, requester, link, self.threshold)
        self._count("UPDATES")
        for _ in range(piece.inserts - before[0]):
            self._count("CANDIDATE_INSERTS")
        for _ in range(piece.drops - before[1]):
            self._count("CANDIDATE_DROPS")

    def lookup(self, link, page):
        index = self._index(page)
        if index is None:
            self._count("OUTSIDE")
            response = (OP_RSP_OUTSIDE, 0, page)
        else:
            self._count("LOOKUPS")
            opcode, home, installed = self.table.lookup(link, index)
            if installed:
                self._count("INSTALLS")
            response = (opcode, home, page)
        self.outbound[link].append(response)
        return response

    def ack(self, link, opcode, page):
        index = self._index(page)
        key = (link, opcode, index)
        swap = self.swap
        if swap is not None and key in swap.waiting:
            swap.waiting.discard(key)
            if not swap.waiting:
                self._advance()
        elif key in self.owed:
            self.owed.discard(key)
            self._start_swap()
        else:
            self._count("STRAY_ACKS")

    def take(self, link):
        messages = self.outbound[link]
        self.outbound[link] = []
        return messages

    def _notify(self, opcode, field, index):
        page = (self.window << 14) | index
        for queue in self.outbound:
            queue.append((opcode, field, page))

    # epochs and batches

    def epoch_end(self):
        self._count("EPOCHS")
        if self.batch is not None:
            for piece in self.slices:
                piece.end_epoch(discard=True)
            self._count("SKIPPED_BATCHES")
        else:
            store = []
            for number, piece in enumerate(self.slices):
                for entry in piece.end_epoch():
                    index = (entry.page << 2) | number
                    store.append(BatchEntry(index, entry.home, entry.target, entry.key))
            self._start_batch(store)
        self.timer = self.epoch_cycles

    def recheck(self, store):
        kept = []
        for entry in store:
            table = self.table
            if table.pending[entry.index] or not table.placed[entry.index]:
                continue
            if table.home[entry.index] != entry.home:
                continue
            kept.append(entry)
        return kept

    @staticmethod
    def pair(store):
        pairs = []
        for h in range(CHIPLETS):
            for t in range(h + 1, CHIPLETS):
                forward = [e for e in store if e.home == h and e.target == t]
                backward = [e for e in store if e.home == t and e.target == h]
                forward.sort(key=lambda e: -e.key)
                backward.sort(key=lambda e: -e.key)
                pairs.extend(zip(forward, backward))
        return pairs

    def _start_batch(self, store):
        self.batch = store
        self.swaps = [Swap(p, q) for p, q in self.pair(self.recheck(store))]
        self._start_swap()

    def run_batch(self, withhold=None):
        while self.swap is not None:
            delivered = False
            for link in range(CHIPLETS):
                for opcode, _, page in self.take(link):
                    if opcode not in (OP_FREEZE, OP_HOME):
                        continue
                    answer = OP_FREEZE_ACK if opcode == OP_FREEZE else OP_HOME_ACK
                    if withhold is not None and withhold(link, answer, page):
                        continue
                    self.ack(link, answer, page)
                    delivered = True
            if not delivered and self.swap is not None:
                swap = self.swap
                if swap.step == 3:
                    if swap.limit is None or self.responses_held:
                        break
                    self.tick(max(1, swap.error_at + swap.limit - self.now))
                    continue
                if self.ack_timeout == 0:
                    break
                self.tick(self.ack_timeout)

    # swaps

    def _start_swap(self):
        if self.swap is not None:
            return
        if not self.swaps:
            self.batch = None
            return
        if self.owed:
            return
        swap = self.swaps.pop(0)
        self.swap = swap
        for index in swap.pages:
            self.table.mark_pending(index)
            self._notify(OP_FREEZE, 0, index)
        self._wait(swap, OP_FREEZE_ACK)

    def _wait(self, swap, opcode):
        swap.started = self.now
        swap.waiting = {(link, opcode, index) for link in range(CHIPLETS) for index in swap.pages}

    def _advance(self):
        swap = self.swap
        if swap.step == 1:
            if self._copy(swap):
                self._set_homes(swap)
        else:
            self._finish(swap)

    def _copy(self, swap):
        # returns False while the copy waits in step 3
        p, q = swap.p, swap.q
        x, y = p.home, q.home
        failed, complete = self._copy_outcome()
        if not failed:
            self.memory[(y, p.index)] = self.memory.get((x, p.index))
            self.memory[(x, q.index)] = self.memory.get((y, q.index))
            return True
        self.error |= ERROR_AXI
        swap.failed = True
        self.memory[(y, p.index)] = None
        self.memory[(x, q.index)] = None
        if complete and not self.responses_held:
            return True
        swap.step = 3
        swap.complete = complete
        self.copy_error()
        return False

    def _copy_outcome(self):
        failed = self.axi_fault
        self.axi_fault = False
        beats = self.read_beats
        self.read_beats = None
        if beats is None:
            return failed, True
        # beats past the count come while no copy runs; missing ones are waited for only by a failed copy
        errors = read_beat_errors(beats[:READ_BEATS])
        if len(beats) < READ_BEATS and not (failed or errors):
            raise ValueError(f"a copy without error reads {READ_BEATS} beats, not {len(beats)}")
        return failed or bool(errors), len(beats) >= READ_BEATS

    def copy_error(self):
        """An error of the copy that waits in step 3, at the present cycle."""
        swap = self.swap
        if swap is None or swap.step != 3 or swap.limit is not None:
            return
        swap.error_at = self.now
        # 0 waits without limit, and each later error starts the wait with the value then in force
        if self.ack_timeout:
            swap.limit = self.ack_timeout | READ_WAIT_FLOOR

    def release_responses(self, error=False):
        """The write responses held back arrive, one of them in error if asked."""
        self.responses_held = False
        if error:
            self.copy_error()
        self._end_copy()

    def _end_copy(self):
        swap = self.swap
        if swap is None or swap.step != 3 or self.responses_held:
            return
        expired = swap.limit is not None and self.now - swap.error_at >= swap.limit
        if swap.complete or expired:
            self._set_homes(swap)

    def _set_homes(self, swap):
        p, q = swap.p, swap.q
        homes = ((p, p.home), (q, q.home)) if swap.failed else ((p, q.home), (q, p.home))
        for entry, home in homes:
            self.table.set_home(entry.index, home)
            self._notify(OP_HOME, home, entry.index)
        swap.step = 4
        self._wait(swap, OP_HOME_ACK)

    def _finish(self, swap):
        for index in swap.pages:
            self.table.clear_pending(index)
        self._count("SWAPS_FAILED" if swap.failed else "SWAPS_DONE")
        self.swap = None
        self._start_swap()

    def tick(self, cycles=1):
        for _ in range(cycles):
            self.now += 1
            swap = self.swap
            if swap is not None and swap.step == 3:
                self._end_copy()
            elif swap is not None and self.ack_timeout and self.now - swap.started >= self.ack_timeout:
                self.owed |= swap.waiting
                swap.waiting = set()
                if swap.step == 1:
                    self.error |= ERROR_FREEZE_TIMEOUT
                    swap.failed = True
                    self._set_homes(swap)
                else:
                    self.error |= ERROR_HOME_TIMEOUT
                    self._finish(swap)
            if self.enable and self.timer:
                self.timer -= 1
                if self.timer == 0:
                    self.epoch_end()

    # register port

    def read(self, address):
        if address == REG_ID:
            return PPU_ID
        if address == REG_CTRL:
            return int(self.enable)
        if address == REG_STATUS:
            return (1 | self.enable << 1 | (self.batch is not None) << 3
                    | (self.swap is not None) << 4 | bool(self.owed) << 5)
        if address == REG_ERROR:
            return self.error
        if address == REG_WINDOW:
            return self.window
        if address == REG_FRAME_BASE:
            return self.frame_base
        if address == REG_THRESHOLD:
            return self.threshold
        if address == REG_EPOCH_CYCLES:
            return self.epoch_cycles
        if address == REG_ACK_TIMEOUT:
            return self.ack_timeout
        if address == REG_COUNT_DATA:
            return self.count_data
        if address == REG_TABLE_DATA:
            return self.table_data
        for name, counter_address in COUNTER_ADDRESSES.items():
            if address == counter_address:
                return self.counters[name]
        return 0

    def write(self, address, data):
        data &= WORD_MASK
        if address == REG_CTRL:
            if data & 1:
                self.enable = True
            if data & 2:
                self.epoch_end()
        elif address == REG_ERROR:
            self.error &= ~data
        elif address in (REG_WINDOW, REG_FRAME_BASE):
            if self.enable:
                self.error |= ERROR_CONFIG
            elif address == REG_WINDOW:
                self.window = data & 0x1FFF
            else:
                self.frame_base = data & 0xFF
        elif address == REG_THRESHOLD:
            self.threshold = data & 0xFF
        elif address == REG_EPOCH_CYCLES:
            self.epoch_cycles = data
            # a stopped timer follows the register, a running one takes it at its next restart
            if self.timer == 0:
                self.timer = data
        elif address == REG_ACK_TIMEOUT:
            self.ack_timeout = data
        elif address == REG_COUNT_INDEX:
            index = data & (WINDOW_PAGES - 1)
            self.count_data = self.slices[index & 3].read_word(index >> 2)
        elif address == REG_TABLE_INDEX:
            self.table_data = self.table.read_word(data & (WINDOW_PAGES - 1))
