"""Bit-exact reference model of the Balakar-SDD detector."""

# Sizes
WINDOW = 6
WINDOW_MIN = 6
WINDOW_MAX = 12
SYM_W = 7
BM_MAX = 63
PM_MOD = 256
REL_MAX = 7
ENGINES = 8
LANES = 4
BANKS = 16
SLOTS = 4
BLOCK_SYMBOLS = 144
LEAD_SYMBOLS = 4
POSITIONS = 128
FRAME_SYMBOLS = ENGINES * POSITIONS
JOIN_WINDOW = 56
GAP_LIMIT = 48
FIFO_DEPTH = 8

DEFAULT_LEVEL = (-48, -16, 16, 48)
DEFAULT_ISI = (0, 0, 0, 0)


# Two's complement

def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return max(low, min(high, value))


# Gray map and modulo compare

def gray_bit(symbol, bit):
    """Bit 0 is the MSB (symbol[1]), bit 1 the LSB (symbol[1] ^ symbol[0])."""
    if bit == 0:
        return (symbol >> 1) & 1
    return ((symbol >> 1) ^ symbol) & 1


def metric_less(x, y):
    return ((x - y) % PM_MOD) >= PM_MOD // 2


def metric_argmin(metrics, candidates=(0, 1, 2, 3)):
    """Lowest index wins a tie, because a later index replaces only on strictly less."""
    best = None
    for index in candidates:
        if best is None or metric_less(metrics[index], metrics[best]):
            best = index
    return best


# Branch references and metrics

def branch_refs(level, isi):
    """r(a, b) = level[b] + isi[a], indexed refs[a][b], exact in 8 bits."""
    return [[level[b] + isi[a] for b in range(4)] for a in range(4)]


def branch_metric(symbol, ref):
    return min(abs(symbol - ref), BM_MAX)


# One engine over one block

def acs_step(path_metrics, symbol, refs):
    """One add-compare-select step.

    Returns the new path metrics and, for every next state b, the
    decision a*(b), the competitors (c0, c1) and the differences (d0, d1).
    """
    new_metrics = [0] * 4
    decisions = []
    for b in range(4):
        cand = [(path_metrics[a] + branch_metric(symbol, refs[a][b])) % PM_MOD for a in range(4)]
        winner = metric_argmin(cand)
        competitors = []
        differences = []
        for bit in (0, 1):
            others = [a for a in range(4) if gray_bit(a, bit) != gray_bit(winner, bit)]
            rival = metric_argmin(cand, others)
            competitors.append(rival)
            differences.append(min(((cand[rival] - cand[winner]) % PM_MOD) >> 3, REL_MAX))
        new_metrics[b] = cand[winner]
        decisions.append((winner, competitors, differences))
    return new_metrics, decisions


def exchange_step(symbols, reliabilities, decisions, window):
    """Register exchange update of all four states from one step's decisions."""
    new_symbols = []
    new_reliabilities = []
    for b in range(4):
        winner, competitors, differences = decisions[b]
        row_symbols = [winner]
        row_reliabilities = [list(differences)]
        for column in range(1, window):
            survivor = symbols[winner][column - 1]
            row_symbols.append(survivor)
            bits = []
            for bit in (0, 1):
                kept = reliabilities[winner][column - 1][bit]
                rival = symbols[competitors[bit]][column - 1]
                if gray_bit(survivor, bit) != gray_bit(rival, bit):
                    kept = min(kept, differences[bit])
                bits.append(kept)
            row_reliabilities.append(bits)
        new_symbols.append(row_symbols)
        new_reliabilities.append(row_reliabilities)
    return new_symbols, new_reliabilities


def bit_llr(symbol, bit, reliability):
    return reliability if gray_bit(symbol, bit) == 0 else -reliability


def run_engine(block, level, isi, window=WINDOW):
    """Decode one block (up to 144 symbols, block index 0 first).

    Returns a list of (position, llr_msb, llr_lsb), positions in order.
    """
    if not WINDOW_MIN <= window <= WINDOW_MAX:
        raise ValueError("window %d outside %d..%d" % (window, WINDOW_MIN, WINDOW_MAX))
    if len(block) > BLOCK_SYMBOLS:
        raise ValueError("block longer than %d symbols" % BLOCK_SYMBOLS)
    refs = branch_refs(level, isi)
    path_metrics = [0] * 4
    symbols = [[0] * window for _ in range(4)]
    reliabilities = [[[0, 0] for _ in range(window)] for _ in range(4)]
    out = []

    for step, y in enumerate(block):
        path_metrics, decisions = acs_step(path_metrics, y, refs)
        symbols, reliabilities = exchange_step(symbols, reliabilities, decisions, window)

        position = step - LEAD_SYMBOLS - window
        if 0 <= position < POSITIONS:
            best = metric_argmin(path_metrics)
            decided = symbols[best][window - 1]
            rel = reliabilities[best][window - 1]
            out.append((position, bit_llr(decided, 0, rel[0]), bit_llr(decided, 1, rel[1])))
    return out


# One lane of eight engines

def lane_word(llrs):
    """Pack eight (msb, lsb) pairs, engine e bit i at bits 8e+4i+3:8e+4i."""
    word = 0
    for engine, (msb, lsb) in enumerate(llrs):
        word |= to_unsigned(msb, 4) << (8 * engine)
        word |= to_unsigned(lsb, 4) << (8 * engine + 4)
    return word


def lane_llr(word, engine, bit):
    return to_signed(word >> (8 * engine + 4 * bit), 4)


def run_lane(blocks, level, isi, window=WINDOW):
    """Eight blocks of equal length in, one 64-bit word per emitted position out."""
    if len(blocks) != ENGINES:
        raise ValueError("a lane has %d engines" % ENGINES)
    if len(set(len(block) for block in blocks)) != 1:
        raise ValueError("engines run in lockstep, so blocks must be equally long")
    results = [run_engine(block, level, isi, window) for block in blocks]
    words = []
    for position in range(len(results[0])):
        words.append(lane_word([(result[position][1], result[position][2]) for result in results]))
    return words


def frame_blocks(stream):
    """Cut a lane's 1,040-symbol stream (4 lead, 1,024, 12 trail) into engine blocks."""
    return [stream[POSITIONS * engine:POSITIONS * engine + BLOCK_SYMBOLS] for engine in range(ENGINES)]


def pack_symbols(symbols):
    """Eight symbols of one lane cycle into the 56-bit port word, engine e at 7e+6:7e."""
    word = 0
    for engine, value in enumerate(symbols):
        word |= to_unsigned(value, SYM_W) << (SYM_W * engine)
    return word


def unpack_symbols(word):
    return [to_signed(word >> (SYM_W * engine), SYM_W) for engine in range(ENGINES)]


# Lane control

def lane_control(cycles):
    """Split a lane's input into blocks as the lane control does.

    cycles is a list of (valid, frame_start, symbols) per lane cycle. A
    frame start with valid always begins a block, so a short block simply
    ends. Valid symbols after the 144th are discarded and counted, and valid
    symbols before the first frame start are discarded without a count.
    Returns (blocks, discarded) with blocks as lists of 8-symbol rows.
    """
    blocks = []
    current = None
    discarded = 0
    for valid, frame_start, symbols in cycles:
        if not valid:
            continue
        if frame_start:
            current = []
            blocks.append(current)
        if current is None:
            continue
        if len(current) < BLOCK_SYMBOLS:
            current.append(list(symbols))
        else:
            discarded = (discarded + 1) % 256
    return blocks, discarded


def gray_code(value):
    return value ^ (value >> 1)


def gray_decode(value):
    result = 0
    while value:
        result ^= value
        value >>= 1
    return result


# Interleave map

def write_address(lane, engine, position, bit, slot=0):
    """Bank, address and nibble of one LLR in the frame memory."""
    quarter = position // 16
    row = position % 16
    bank = 4 * lane + (engine + bit + quarter) % 4
    address = 32 * slot + row + 16 * (quarter % 2)
    nibble = 4 * (quarter // 2) + 2 * bit + engine // 4
    return bank, address, nibble


def output_source(word, index):
    """Lane, engine, bit and position of LLR number index in output word word."""
    lane = index % 4
    engine = (index // 4) // 2
    bit = (index // 4) % 2
    position = (word + 16 * engine + 64 * bit) % POSITIONS
    return lane, engine, bit, position


def bus_word(cycle):
    """Output word read at bus cycle j of a frame."""
    return 32 * (cycle // 32) + 16 * (cycle % 2) + (cycle % 32) // 2


def bus_order():
    return [bus_word(cycle) for cycle in range(POSITIONS)]


def assemble_word(lane_words, word, erase=0):
    """Output word w (256 bits) from four lanes' 128 partition words.

    Bit l of erase set gives 0 for every LLR of lane l, as the ERASE register does.
    """
    data = 0
    for index in range(64):
        lane, engine, bit, position = output_source(word, index)
        if (erase >> lane) & 1:
            continue
        data |= to_unsigned(lane_llr(lane_words[lane][position], engine, bit), 4) << (4 * index)
    return data


def assemble_frame(lane_words, erase=0):
    """Output words of one frame in bus order, with the lanes of erase cleared."""
    return [assemble_word(lane_words, bus_word(cycle), erase) for cycle in range(POSITIONS)]


def erase_mask(erase):
    """Mask of a bus word that keeps the LLRs of the lanes not erased."""
    mask = 0
    for index in range(64):
        if not (erase >> (index % LANES)) & 1:
            mask |= 0xF << (4 * index)
    return mask


class FrameMemory:
    """Sixteen 128 x 64 banks written and read through the interleave map."""

    def __init__(self):
        self.banks = [[0] * 128 for _ in range(BANKS)]

    def write_lane_word(self, lane, slot, position, word):
        for engine in range(ENGINES):
            for bit in (0, 1):
                bank, address, nibble = write_address(lane, engine, position, bit, slot)
                value = (word >> (8 * engine + 4 * bit)) & 0xF
                old = self.banks[bank][address]
                self.banks[bank][address] = (old & ~(0xF << (4 * nibble))) | (value << (4 * nibble))

    def read_word(self, slot, word):
        data = 0
        for index in range(64):
            lane, engine, bit, position = output_source(word, index)
            bank, address, nibble = write_address(lane, engine, position, bit, slot)
            value = (self.banks[bank][address] >> (4 * nibble)) & 0xF
            data |= value << (4 * index)
        return data


# Frame sequencer
#
# A behavioural model of the path from the lane ports to the east bus:
# lane interface, partition timing, FIFO, sequencer and read. It runs on
# edges of every clock in picoseconds and follows the sequencer rules
# cycle by cycle, but latencies of the partition, the FIFO and the read
# are free parameters, so it predicts outcomes (which frames leave, which
# are dropped, which lanes are held out), not exact cycles.

LANE_PERIOD = 1071
CORE_PERIOD = 941
PARTITION_LATENCY = 3
READ_LATENCY = 2
RELOAD_CYCLES = 48

FREE = "free"
OPEN = "open"
FULL = "full"
READING = "reading"


class Synchronizer:
    """Two flops of a level in the destination clock."""

    def __init__(self, value=False):
        self.stages = [value, value]

    def clock(self, level):
        self.stages = [level, self.stages[0]]
        return self.stages[1]


def in_intervals(time, intervals):
    return any(start <= time < end for start, end in intervals)


def step_due(queue, time):
    """The oldest count step of a synchronizer queue once it shows at time, or None."""
    return queue.pop(0)[1] if queue and queue[0][0] <= time else None


class LaneInput:
    """One lane's stimulus: a list of (valid, frame_start, frame) per lane cycle, and its raw resets."""

    def __init__(self, cycles, period=LANE_PERIOD, phase=0, resets=()):
        self.cycles = cycles
        self.period = period
        self.phase = phase
        self.resets = [(self.time(start), self.time(end)) for start, end in resets]

    def time(self, cycle):
        return self.phase + cycle * self.period


def frame_traffic(frames, lead=0, gaps=(), first_frame=0, spacing=0):
    """Full-duty frames of 144 lane cycles after lead idle cycles.

    gaps is a list of (symbol_index, length): the stream pauses for length
    cycles before its symbol_index-th valid symbol, so later frames slip.
    """
    cycles = [(False, False, None)] * lead
    pauses = dict(gaps)
    count = 0
    for frame in range(first_frame, first_frame + frames):
        for index in range(BLOCK_SYMBOLS):
            cycles.extend([(False, False, None)] * pauses.get(count, 0))
            cycles.append((True, index == 0, frame))
            count += 1
        cycles.extend([(False, False, None)] * spacing)
    return cycles


class LaneSide:
    """Lane interface, partition and FIFO write side of one lane."""

    def __init__(self, system, lane, stimulus):
        self.system = system
        self.lane = lane
        self.stimulus = stimulus
        self.cycle = 0
        self.reset_sync = Synchronizer()
        self.core_reset_sync = Synchronizer()
        self.holdout_sync = Synchronizer()
        self.cfg_valid = True
        self.reload_wait = 0
        self.held_out = False
        self.accepting = False
        self.frame_symbols = BLOCK_SYMBOLS
        self.gap = 0
        self.block = None
        self.block_frame = None
        self.pipeline = []
        self.fifo_dropping = True
        self.discarded = 0
        self.start_count = 0
        self.first_count = 0
        self.whole_count = 0

    def reset_partition(self):
        self.block = None
        self.pipeline = []

    def edge(self, time):
        system = self.system
        cycle = self.cycle
        self.cycle += 1
        reset = self.reset_sync.clock(in_intervals(time, self.stimulus.resets))
        core_reset = self.core_reset_sync.clock(in_intervals(time, system.core_resets))
        holdout_req = self.holdout_sync.clock(system.sequencer.holdout_req[self.lane])
        valid, frame_start, frame = (False, False, None)
        if cycle < len(self.stimulus.cycles):
            valid, frame_start, frame = self.stimulus.cycles[cycle]

        # Lane interface
        if reset:
            if self.cfg_valid or self.held_out:
                system.log(time, "lane %d in reset" % self.lane)
            self.cfg_valid = False
            self.reload_wait = system.reload_cycles
            self.held_out = False
            self.accepting = False
            self.frame_symbols = BLOCK_SYMBOLS
            self.discarded = 0
            self.start_count = 0
            self.first_count = 0
            self.whole_count = 0
            self.reset_partition()
        elif not self.cfg_valid:
            self.reload_wait -= 1
            if self.reload_wait <= 0:
                self.cfg_valid = True
                system.log(time, "lane %d configured" % self.lane)

        if not reset and holdout_req and not self.held_out and system.holdout:
            self.held_out = True
            system.log(time, "lane %d held out on request" % self.lane)

        passed = False
        if not reset and self.cfg_valid and not self.held_out and valid:
            passed = self.accepting or frame_start
        if passed and frame_start:
            self.accepting = True
            self.frame_symbols = 0
            self.gap = 0
            self.start_count = (self.start_count + 1) % 4
            system.start_counts[self.lane].append((time + 2 * system.core_period, self.start_count))

        # Long gap inside a frame
        if not reset and self.accepting and not self.held_out and self.frame_symbols < BLOCK_SYMBOLS:
            if passed:
                self.frame_symbols += 1
                self.gap = 0
            else:
                self.gap += 1
                if self.gap > system.gap_limit and system.holdout:
                    self.held_out = True
                    system.log(time, "lane %d held out after a gap of %d cycles" % (self.lane, self.gap))

        # Partition
        if passed:
            if frame_start:
                self.block = 0
                self.block_frame = frame
            if self.block is None:
                pass
            elif self.block < BLOCK_SYMBOLS:
                position = self.block - LEAD_SYMBOLS - system.window

                # The first and whole counts step at the symbols of the first and last words, which are
                # block indices 10 and 137 at the package window.
                if position == 0:
                    self.first_count ^= 1
                    system.first_counts[self.lane].append((time + 2 * system.core_period, self.first_count))
                if position == POSITIONS - 1:
                    self.whole_count ^= 1
                    system.whole_counts[self.lane].append((time + 2 * system.core_period, self.whole_count))

                if 0 <= position < POSITIONS:
                    self.pipeline.append((cycle + system.partition_latency, position == 0,
                                          (self.block_frame, position)))
                self.block += 1
            else:
                self.discarded = (self.discarded + 1) % 256
        emitted = [entry for entry in self.pipeline if entry[0] == cycle]
        self.pipeline = [entry for entry in self.pipeline if entry[0] != cycle]

        # FIFO write side
        fifo = system.fifos[self.lane]
        if reset or core_reset:
            fifo.clear()
            self.fifo_dropping = True
            return
        for _, start, payload in emitted:
            if self.fifo_dropping and not start:
                continue
            if len(fifo) >= FIFO_DEPTH:
                self.fifo_dropping = True
                system.log(time, "lane %d FIFO full, word dropped" % self.lane)
                continue
            self.fifo_dropping = False
            fifo.append((time + 2 * system.core_period, start, payload))


class Slot:
    def __init__(self):
        self.state = FREE
        self.order = 0
        self.opener = None
        self.opener_aligned = False
        self.joined = set()
        self.done = set()
        self.join_epoch = {}
        self.left = set()
        self.rejoins = [0] * LANES
        self.generation = 0
        self.generation_before = 0
        self.moved_now = False
        self.age = 0
        self.latest = set()
        self.too_old = set()
        self.words = [[None] * POSITIONS for _ in range(LANES)]
        self.free_at = None


class Sequencer:
    """Frame slots, lane joining, hold-out requests and the read of full slots."""

    def __init__(self, system):
        self.system = system
        self.cycle = 0
        self.core_reset_sync = Synchronizer()
        self.lane_reset_sync = [Synchronizer() for _ in range(LANES)]
        self.held_out_sync = [Synchronizer() for _ in range(LANES)]
        self.clear()

    def clear(self):
        self.slots = [Slot() for _ in range(SLOTS)]
        self.writers = [None] * LANES
        self.reserved = [None] * LANES
        self.pending = [None] * LANES
        self.whole = [False] * LANES
        self.current = [False] * LANES
        self.aligned = [False] * LANES
        self.epoch = [0] * LANES
        self.start_cycle = [None] * LANES
        self.recent_before = [False] * LANES
        self.latest_before = [set() for _ in range(SLOTS)]
        self.holdout_req = [False] * LANES
        self.read = None
        self.opened = 0
        self.dropped_now = set()
        self.joined_now = []
        self.frames_out = 0
        self.frames_dropped = 0

    def unalign(self, lane, time):
        self.aligned[lane] = False
        self.epoch[lane] += 1
        for number, slot in enumerate(self.slots):
            if slot.state == OPEN and slot.opener == lane and slot.opener_aligned:
                slot.opener_aligned = False
                self.system.log(time, "slot %d opener unaligned" % number)

    def drop(self, number, time, why):
        slot = self.slots[number]
        for lane in range(LANES):
            if self.writers[lane] is not None and self.writers[lane][0] == number:
                self.writers[lane] = None
            if self.reserved[lane] == number:
                self.reserved[lane] = None
            if self.pending[lane] == number:
                self.pending[lane] = None
        slot.state = FREE
        self.dropped_now.add(number)
        self.frames_dropped = (self.frames_dropped + 1) % 256
        self.system.log(time, "slot %d dropped (%s)" % (number, why))

    def held_slots(self, lane):
        writer = self.writers[lane]
        held = [writer[0] if writer is not None else None, self.reserved[lane], self.pending[lane]]
        return [number for number in held if number is not None]

    def lose_lane(self, lane, held, time, why):
        for number in held:
            peers = sorted(self.slots[number].joined - {lane})
            if number not in self.dropped_now:
                self.drop(number, time, "lane %d %s" % (lane, why))

            # The rest of that frame may open a slot these lanes can no longer join.
            for peer in peers:
                if self.aligned[peer]:
                    self.system.log(time, "lane %d unaligned (slot %d lost)" % (peer, number))
                self.unalign(peer, time)
        if self.aligned[lane]:
            self.system.log(time, "lane %d unaligned (%s)" % (lane, why))
        self.unalign(lane, time)

    def lose_words(self, lane, number, time):
        self.drop(number, time, "lane %d lost words" % lane)
        if self.aligned[lane]:
            self.system.log(time, "lane %d unaligned (lost words)" % lane)
        self.unalign(lane, time)

    def give_up(self, lane, time):
        """Take a short frame's place away from its slot, which stays open for the lane's next frame."""
        number = None
        if self.reserved[lane] is not None:
            number = self.reserved[lane]
            self.reserved[lane] = None
        elif self.pending[lane] is not None:
            number = self.pending[lane]
            self.pending[lane] = None
        elif self.writers[lane] is not None and self.current[lane]:
            number = self.writers[lane][0]
            self.writers[lane] = None
        if number is None:
            return None
        slot = self.slots[number]
        slot.joined.discard(lane)
        slot.left.add(lane)
        self.system.log(time, "lane %d gives up slot %d (short frame)" % (lane, number))
        self.unalign(lane, time)
        return number

    def rejoin(self, lane, number, time):
        slot = self.slots[number]
        slot.left.discard(lane)
        before = slot.rejoins[lane]
        slot.rejoins[lane] = (before + 1) % 8

        # A lane that had given up as many places as the slot's count at the start of the cycle moves the slot
        # on to the next frame: the short frame is dropped and the window restarts, once a cycle. The counts
        # wrap at 3 bits and are compared for equality, as in the sequencer.
        if before == slot.generation_before and not slot.moved_now:
            slot.generation = (slot.generation_before + 1) % 8
            slot.moved_now = True
            slot.age = 0
            self.frames_dropped = (self.frames_dropped + 1) % 256
            self.system.log(time, "slot %d generation %d, short frame dropped" % (number, slot.generation))

    def mark_too_old(self, lane, number, time):
        """A join or rejoin marks every other lane whose part in the slot started a window or more before."""
        slot = self.slots[number]
        for peer in sorted(slot.joined - {lane}):
            if peer in self.latest_before[number] and self.recent_before[peer]:
                continue
            if peer not in slot.too_old:
                self.system.log(time, "slot %d: lane %d's part too old for lane %d" % (number, peer, lane))
            slot.too_old.add(peer)

    def note_start(self, lane, number):
        self.start_cycle[lane] = self.cycle
        for index, slot in enumerate(self.slots):
            if index == number:
                slot.latest.add(lane)
            else:
                slot.latest.discard(lane)

    def frame_start(self, lane, time):
        left = self.give_up(lane, time) if not self.whole[lane] else None
        self.whole[lane] = False
        self.current[lane] = False

        # A lane takes the slot that it has just given up again while that slot is young
        joinable = [number for number, slot in enumerate(self.slots)
                    if slot.state == OPEN and slot.age < self.system.join_window and lane not in slot.joined]
        if left is not None and left in joinable:
            joinable = [left]
        free = [number for number, slot in enumerate(self.slots)
                if slot.state == FREE and number not in self.dropped_now]
        if joinable:
            number = min(joinable, key=lambda index: self.slots[index].order)
            slot = self.slots[number]
            if lane in slot.left:
                self.system.log(time, "lane %d rejoins slot %d at age %d" % (lane, number, slot.age))
                self.rejoin(lane, number, time)
            else:
                self.system.log(time, "lane %d joins slot %d at age %d" % (lane, number, slot.age))
        elif free:
            number = free[0]
            slot = self.slots[number]
            slot.__init__()
            slot.state = OPEN
            slot.order = self.opened
            slot.opener = lane
            slot.opener_aligned = self.aligned[lane]
            self.opened += 1
            self.system.log(time, "lane %d opens slot %d%s" % (lane, number, " (aligned)" if slot.opener_aligned else ""))
        else:
            self.frames_dropped = (self.frames_dropped + 1) % 256
            self.system.log(time, "lane %d frame discarded, no free slot" % lane)
            self.note_start(lane, None)
            return
        self.mark_too_old(lane, number, time)
        self.note_start(lane, number)
        self.slots[number].joined.add(lane)
        self.joined_now.append((number, lane))
        self.reserved[lane] = number

    def first_word(self, lane, payload, time):
        number = self.pending[lane]
        if number is None:
            self.system.log(time, "lane %d first word ignored" % lane)
            return
        self.pending[lane] = None
        self.writers[lane] = (number, 0)
        self.current[lane] = True
        self.write(lane, payload, time)

    def write(self, lane, payload, time):
        writer = self.writers[lane]
        if writer is None:
            return
        number, position = writer
        slot = self.slots[number]
        slot.words[lane][position] = payload
        if position + 1 < POSITIONS:
            self.writers[lane] = (number, position + 1)
            return
        self.writers[lane] = None
        slot.done.add(lane)
        if len(slot.done) == LANES and not slot.too_old:
            slot.state = FULL
            self.system.log(time, "slot %d full" % number)
            # A lane that lost alignment after it joined (a short reset) stays unaligned.
            for member in range(LANES):
                if slot.join_epoch[member] == self.epoch[member] or self.system.align_rule == "literal":
                    self.aligned[member] = True

    def expire(self, time, blocked):
        for number, slot in enumerate(self.slots):
            if slot.state != OPEN:
                continue
            slot.age = min(slot.age + 1, 255)

            # A lane that gives up its place after the window has run out leaves the slot short of a lane,
            # so the check holds at every age past the window and not only at its end.
            if slot.age < self.system.join_window or (len(slot.joined) == LANES and not slot.too_old):
                continue
            missing = [lane for lane in range(LANES) if lane not in slot.joined]
            if missing:
                self.drop(number, time, "window expired without lane %s" % ",".join(str(lane) for lane in missing))
            else:
                self.drop(number, time, "window expired with lane %s too old"
                          % ",".join(str(lane) for lane in sorted(slot.too_old)))
            if not slot.opener_aligned:
                continue
            for lane in missing:
                if self.aligned[lane] and not blocked[lane]:
                    self.holdout_req[lane] = True
                    self.system.log(time, "hold-out request for lane %d" % lane)

    def step_read(self, time):
        for number, slot in enumerate(self.slots):
            if slot.free_at == self.cycle:
                slot.state = FREE
                slot.free_at = None
        if self.read is None:
            full = [number for number, slot in enumerate(self.slots) if slot.state == FULL]
            if not full:
                return
            number = min(full, key=lambda index: self.slots[index].order)
            self.slots[number].state = READING
            self.read = [number, 0]
            self.system.log(time, "slot %d read starts" % number)
        number, cycle = self.read
        slot = self.slots[number]
        word = bus_word(cycle)
        self.system.bus.append((self.cycle + self.system.read_latency, cycle, word,
                                [slot.words[lane] for lane in range(LANES)]))
        if cycle + 1 < POSITIONS:
            self.read = [number, cycle + 1]
            return
        self.read = None
        slot.free_at = self.cycle + 2
        self.frames_out = (self.frames_out + 1) % 256
        self.system.frames.append(([slot.words[lane][:] for lane in range(LANES)], self.cycle))

    def edge(self, time):
        system = self.system
        core_reset = self.core_reset_sync.clock(in_intervals(time, system.core_resets))
        lane_reset = [self.lane_reset_sync[lane].clock(in_intervals(time, system.lanes[lane].stimulus.resets))
                      for lane in range(LANES)]
        held_out = [self.held_out_sync[lane].clock(system.lanes[lane].held_out) for lane in range(LANES)]
        blocked = [lane_reset[lane] or held_out[lane] for lane in range(LANES)]

        # Steps of the synchronized counts
        starts = [step_due(system.start_counts[lane], time) for lane in range(LANES)]
        firsts = [step_due(system.first_counts[lane], time) for lane in range(LANES)]
        wholes = [step_due(system.whole_counts[lane], time) for lane in range(LANES)]

        if core_reset:
            self.clear()
            for fifo in system.fifos:
                fifo.clear()
            self.cycle += 1
            return
        self.dropped_now = set()
        self.joined_now = []

        # Expiries and lane losses. A lost lane takes the slots it held at the start of the cycle, so a
        # slot that expires in the same cycle still takes its other lanes' alignment.
        held = [self.held_slots(lane) for lane in range(LANES)]
        self.expire(time, blocked)
        for lane in range(LANES):
            if lane_reset[lane]:
                system.fifos[lane].clear()
            if blocked[lane]:
                self.lose_lane(lane, held[lane], time, "reset" if lane_reset[lane] else "held out")
                self.holdout_req[lane] = False

        self.step_read(time)

        # FIFO pops
        popped = [None] * LANES
        for lane in range(LANES):
            fifo = system.fifos[lane]
            if not fifo or fifo[0][0] > time:
                continue
            entry = fifo.pop(0)
            if not blocked[lane]:
                popped[lane] = entry

        # Lost words
        for lane in range(LANES):
            if popped[lane] is not None and popped[lane][1] and self.writers[lane] is not None:
                self.lose_words(lane, self.writers[lane][0], time)
            if firsts[lane] is not None and not blocked[lane] and self.pending[lane] is not None:
                self.lose_words(lane, self.pending[lane], time)

        # First and whole counts
        for lane in range(LANES):
            if blocked[lane]:
                continue
            if firsts[lane] is not None:
                self.pending[lane] = self.reserved[lane]
                self.reserved[lane] = None
            if wholes[lane] is not None:
                self.whole[lane] = True

        # Frame starts. The part ages are judged on the lanes' starts before this cycle's.
        window = self.system.join_window
        self.recent_before = [self.start_cycle[lane] is not None and self.cycle - self.start_cycle[lane] < window
                              for lane in range(LANES)]
        self.latest_before = [set(slot.latest) for slot in self.slots]
        for slot in self.slots:
            slot.generation_before = slot.generation
            slot.moved_now = False
        for lane in range(LANES):
            if starts[lane] is not None and not blocked[lane]:
                self.frame_start(lane, time)
        for number, lane in self.joined_now:
            self.slots[number].too_old.discard(lane)

        # Words
        for lane in range(LANES):
            if popped[lane] is None:
                continue
            _, start, payload = popped[lane]
            if start:
                self.first_word(lane, payload, time)
            else:
                self.write(lane, payload, time)

        # A lane that joins and loses alignment in the same cycle is not stale in that slot. A rejoin keeps
        # the epoch of the first join, so a lane that gave up its place there stays stale.
        for number, lane in self.joined_now:
            self.slots[number].join_epoch.setdefault(lane, self.epoch[lane])
        self.cycle += 1


class FrameSystem:
    """Four lanes, their FIFOs and the sequencer, run over every clock edge."""

    def __init__(self, lanes, core_resets=(), core_period=CORE_PERIOD, core_phase=0, window=WINDOW,
                 partition_latency=PARTITION_LATENCY, read_latency=READ_LATENCY, reload_cycles=RELOAD_CYCLES,
                 join_window=JOIN_WINDOW, gap_limit=GAP_LIMIT, holdout=True, align_rule="epoch"):
        self.core_period = core_period
        self.core_phase = core_phase
        self.core_resets = [(core_phase + start * core_period, core_phase + end * core_period) for start, end in core_resets]
        self.window = window
        self.partition_latency = partition_latency
        self.read_latency = read_latency
        self.reload_cycles = reload_cycles
        self.join_window = join_window
        self.gap_limit = gap_limit
        self.holdout = holdout
        self.align_rule = align_rule
        self.fifos = [[] for _ in range(LANES)]
        self.start_counts = [[] for _ in range(LANES)]
        self.first_counts = [[] for _ in range(LANES)]
        self.whole_counts = [[] for _ in range(LANES)]
        self.events = []
        self.bus = []
        self.frames = []
        self.lanes = [LaneSide(self, lane, stimulus) for lane, stimulus in enumerate(lanes)]
        self.sequencer = Sequencer(self)

    def log(self, time, text):
        self.events.append((time, text))

    def run(self, core_cycles):
        lane_next = [stimulus.stimulus.time(0) for stimulus in self.lanes]
        core_next = self.core_phase
        while self.sequencer.cycle < core_cycles:
            first = min(lane_next)
            if first <= core_next:
                lane = lane_next.index(first)
                self.lanes[lane].edge(first)
                lane_next[lane] += self.lanes[lane].stimulus.period
            else:
                self.sequencer.edge(core_next)
                core_next += self.core_period
        return self

    def frame_ids(self):
        """Source frame of every lane for each frame read out, or None where a frame is mixed or incomplete."""
        result = []
        for words, _ in self.frames:
            ids = set()
            good = True
            for lane in range(LANES):
                if [word[1] if word else None for word in words[lane]] != list(range(POSITIONS)):
                    good = False
                ids.update(word[0] if word else None for word in words[lane])
            result.append(ids.pop() if good and len(ids) == 1 else None)
        return result

    def held_out(self):
        return [lane.held_out for lane in self.lanes]

    def timeline(self):
        return "\n".join("%9d ps  %s" % (time, text) for time, text in self.events)


# Register ring node: the address map and the fields that ECO 2 added in release 1.4
#
# Only what ECO 2 changed is modelled: which addresses the node maps, STATUS
# [15:9] and the ADDRESS_ERROR flag. A ring word is REQ [31], WRITE [30],
# HOP [29:24], ADDR [23:16] and DATA [15:0].

RING_ID = 0x5DD0
RING_CONTROL = 0x01
RING_STATUS = 0x02
CLEAR_ERROR = 1 << 2
# The die revision: 0 up to release 1.3, 1 in release 1.4 (ECO 2), 2 in releases 2.0 and 2.1, 3 in release 2.2,
# 4 from release 2.3
REVISION = 4


def ring_word(request, write, hop, address, data=0):
    return (request << 31) | (write << 30) | (hop << 24) | (address << 16) | data


def ring_mapped(address):
    """ID to ERASE (0x00 to 0x09) and LEVEL0 to CISI3 (0x10 to 0x1F); the rest read 0."""
    return address <= 0x09 or 0x10 <= address <= 0x1F


def status_fields(address_error, revision=REVISION):
    """STATUS [15:9]: REVISION in [15:12] and ADDRESS_ERROR in [9]; [11:10] read 0."""
    return (revision << 12) | (int(address_error) << 9)


def address_error_next(flag, word, reset=False):
    """ADDRESS_ERROR after the node takes one word, executed, forwarded or passed, or after a reset cycle.

    Only a request with HOP zero is executed. An unmapped address sets the flag, read or
    write, and a write of 1 to CONTROL [2] clears it; nothing else changes it.
    """
    if reset:
        return False
    request = (word >> 31) & 1
    write = (word >> 30) & 1
    hop = (word >> 24) & 0x3F
    address = (word >> 16) & 0xFF
    if not request or hop != 0:
        return flag
    if not ring_mapped(address):
        return True
    if write and address == RING_CONTROL and word & CLEAR_ERROR:
        return False
    return flag
