from dataclasses import dataclass, field

MASK32 = 0xFFFFFFFF
CHASE_PATTERNS = 8
LATENCY = 398
DECODER_LATENCY = 10
ROW_OFFSET = (396, 268, 140, 12)
ENTRY_OFFSET = 11
MACRO_STAGE = 128
COUNT_DELAY = 2
MARKER_BEAT = (0, 45, 22)
FRAME_BEATS = 68
CODEWORD_SYMBOLS = 544
CODEWORD_MODULUS = 65536
RING_SIZE = 32
GENERATOR_COUNT = 20

MODE_OFF = 0
MODE_RANDOM = 1
MODE_BURST = 2


# inner code tables

def _message_columns():
    columns = [value for value in range(128) if bin(value).count("1") >= 2]
    assert len(columns) == 120
    return columns


COLUMN = _message_columns() + [1 << j for j in range(7)] + [0]
POSITION = {column: position for position, column in enumerate(COLUMN[:127])}

_SYNDROME_TABLE = []
for _byte_index in range(16):
    _table = []
    for _value in range(256):
        _syndrome = 0
        for _bit in range(8):
            if _value >> _bit & 1:
                _syndrome ^= COLUMN[8 * _byte_index + _bit]
        _table.append(_syndrome)
    _SYNDROME_TABLE.append(_table)


def syndrome(word):
    result = 0
    for byte_index in range(16):
        result ^= _SYNDROME_TABLE[byte_index][word >> (8 * byte_index) & 0xFF]
    return result


def parity(word):
    return bin(word).count("1") & 1


def encode(message):
    message &= (1 << 120) - 1
    word = message | syndrome(message) << 120
    return word | parity(word) << 127


def reliabilities(rel_bits, count=128):
    return [rel_bits >> (3 * i) & 7 for i in range(count)]


@dataclass
class Decoded:
    word: int
    message: int
    corrected: bool
    uncorrectable: bool
    winner: int
    flips: tuple


def chase_decode(hard, rel, patterns=CHASE_PATTERNS):
    """Chase decoding of one 128-bit word; rel is a list of 128 reliabilities."""
    least = patterns.bit_length() - 1
    order = sorted(range(128), key=lambda i: (rel[i], i))[:least]
    base_syndrome = syndrome(hard)
    base_parity = parity(hard)
    best = None
    for pattern in range(patterns):
        flips = set()
        check = base_syndrome
        odd = base_parity
        for k in range(least):
            if pattern >> k & 1:
                position = order[k]
                flips.add(position)
                check ^= COLUMN[position]
                odd ^= 1
        if odd:
            extra = 127 if check == 0 else POSITION[check]
            flips ^= {extra}
        elif check:
            continue
        metric = sum(rel[p] for p in flips)
        if best is None or metric < best[0]:
            best = (metric, pattern, flips)
    # patterns 0 and 1 differ in parity, so a winner always exists
    double_error = base_syndrome != 0 and base_parity == 0
    word = hard
    for position in best[2]:
        word ^= 1 << position
    return Decoded(word, word & ((1 << 120) - 1), bool(best[2]), double_error,
                   best[1], tuple(sorted(best[2])))


# random numbers

def xorshift(x):
    x ^= (x << 13) & MASK32
    x ^= x >> 17
    x ^= (x << 5) & MASK32
    return x


def generator_constant(index):
    return (0x9E3779B9 * (index + 1)) & MASK32


def generator_load(seed, index):
    value = (seed ^ generator_constant(index)) & MASK32
    return value if value else generator_constant(index)


# settings

@dataclass(frozen=True)
class Settings:
    mode: int = MODE_OFF
    threshold: int = 0
    burst_start: int = 0
    burst_length: int = 0
    cap: int = 0x3FF
    seed: int = 0
    inner_enable: int = 0
    inner_threshold: int = 0
    inner_weight: int = 0

    @staticmethod
    def from_registers(registers):
        control = registers[0x01]
        burst = registers[0x02]
        inner = registers[0x05]
        return Settings(mode=control & 3,
                        threshold=control >> 8 & 0xFF,
                        burst_start=burst & 0x3FF,
                        burst_length=burst >> 16 & 0x3FF,
                        cap=registers[0x03] & 0x3FF,
                        seed=registers[0x04] & MASK32,
                        inner_enable=inner & 1,
                        inner_threshold=inner >> 8 & 0xFF,
                        inner_weight=inner >> 16 & 7)


DEFAULT_SETTINGS = Settings()


def at_or_after(a, b):
    return (a - b) % CODEWORD_MODULUS < CODEWORD_MODULUS // 2


def symbol_place(beat, row, symbol, phase):
    offset = beat - phase
    u = offset % FRAME_BEATS
    g = offset // FRAME_BEATS
    x = 24 * u + 6 * row + symbol
    return (3 * g + x // CODEWORD_SYMBOLS) % CODEWORD_MODULUS, x % CODEWORD_SYMBOLS


def first_start_after(beat, phase):
    """Number of the first RS codeword that starts in a beat later than beat."""
    candidate = beat + 1
    while True:
        u = (candidate - phase) % FRAME_BEATS
        if u in (0, 22, 45):
            g = (candidate - phase) // FRAME_BEATS
            return (3 * g + {0: 0, 22: 1, 45: 2}[u]) % CODEWORD_MODULUS
        candidate += 1


# register port

IDENTIFIER = 0x1FEC0102
REG_PERIOD_PS = 10000
REG_PHASE_PS = 3000
RESET_SYNC_EDGES = 2
STATUS_SYNC_EDGES = (2, 3)


def reg_edge_after(time, count=1):
    """Number of the count-th rising edge of reg_clk after time (ps); edge n is at
    REG_PHASE_PS + n x REG_PERIOD_PS."""
    first = (time - REG_PHASE_PS) // REG_PERIOD_PS + 1
    return first + count - 1


def reset_seen(fall):
    """reg_clk edges at which the register port first sees a clk-domain reset whose rst_n
    falls at fall: the synchronizer of STATUS bit 2 resolves on the second edge, or on the third."""
    return tuple(reg_edge_after(fall, count) for count in STATUS_SYNC_EDGES)


def reset_unseen(rise, clk_period):
    """reg_clk edges at which the port stops seeing it. The clk domain leaves reset at the second
    clk edge after rst_n rises, and that state crosses through the same synchronizer."""
    release = (rise // clk_period + RESET_SYNC_EDGES) * clk_period
    return tuple(reg_edge_after(release, count) for count in STATUS_SYNC_EDGES)


class CounterPort:
    """The four counter registers as the register port serves them. A SNAPSHOT acknowledged at a
    reg_clk edge holds its copy from that edge on. The clear flag is set at the edge at which a
    clk-domain reset is seen and removed by the next SNAPSHOT acknowledge, and while it is set the
    reads return zero. A read or SNAPSHOT acknowledged at or before the seen edge comes before
    the clear, so an acknowledge at the third edge after the fall implies that the synchronizer
    resolved late."""

    def __init__(self, clk_period):
        self.clk_period = clk_period
        self.resets = []
        self.snapshots = []
        self.copies = []

    def clk_reset(self, fall, rise):
        window = (reset_seen(fall), reset_unseen(rise, self.clk_period))
        self.resets.append(window)
        return window

    def snapshot(self, acknowledge, values):
        self.snapshots.append((acknowledge, values))

    def copy(self, request, values):
        """A SNAPSHOT cut by reg_rst_n after its request rose at edge request. The held words take
        its copy by the next edge, and with no acknowledge the clear stays as it is."""
        self.copies.append((request + 1, values))

    @staticmethod
    def last_before(entries, edge):
        found = (None, None)
        for taken, values in entries:
            if taken < edge and (found[0] is None or taken > found[0]):
                found = (taken, values)
        return found

    def held(self, edge):
        """Edge and copy of the last SNAPSHOT acknowledged or cut after its request rose,
        before edge."""
        return self.last_before(self.snapshots + self.copies, edge)

    def allowed(self, edge):
        """A clk-side access can be acknowledged at edge unless the reset is seen there for certain."""
        return not any(seen[1] < edge <= unseen[0] for seen, unseen in self.resets)

    def cleared(self, edge):
        copy_edge = self.last_before(self.snapshots, edge)[0]
        for seen, _ in self.resets:
            if seen[1] < edge and (copy_edge is None or copy_edge <= seen[1]):
                return True
        return False

    def read(self, edge):
        """Counter words of a read acknowledged at edge, or None where no read can be acknowledged."""
        if not self.allowed(edge):
            return None
        if self.cleared(edge):
            return (0, 0, 0, 0)
        return self.held(edge)[1]


# unit model

@dataclass
class Transfer:
    settings: Settings
    land_edge: int = None
    after: int = None
    delay: int = 0
    target: int = None
    landed_locked: bool = False
    unlocked_rule: bool = False
    pending_rows: set = field(default_factory=set)
    row_load_edges: dict = field(default_factory=dict)
    inner_beat: tuple = None
    complete_edge: int = None
    landed_at: int = None

    @property
    def codeword_value(self):
        if self.landed_locked:
            return self.target
        return 1 << 16


@dataclass
class Beat:
    edge: int
    marker: int
    hard: int
    rel: int
    epoch: int = 0
    index: int = 0
    words: list = None
    decoded: tuple = None
    hits: list = field(default_factory=list)


@dataclass
class Result:
    outputs: dict
    counters: list
    lock: list
    transfers: list
    beats: dict
    first_sample_edges: list
    framing_events: list
    hit_log: list
    inner_log: list
    point_edges: dict

    def counters_at(self, edge):
        value = (0, 0, 0, 0)
        for event_edge, values in self.counters:
            if event_edge > edge:
                break
            value = values
        return value

    def locked_at(self, edge):
        value = False
        for event_edge, locked in self.lock:
            if event_edge > edge:
                break
            value = locked
        return value


class UnitModel:
    def __init__(self, patterns=CHASE_PATTERNS):
        self.patterns = patterns

    def run(self, edges, beats, reset_low, bist_high, transfers, test_high=None):
        """Simulate rising edges 1..edges.

        beats: edge -> (marker, hard, rel) for in_valid high.
        reset_low(edge): rst_n sampled low at edge.
        bist_high(edge): bist_en sampled high at edge.
        transfers: Transfer objects with land_edge, or after (index) and delay.
        test_high(edge): test_mode sampled high at edge, so that no macro writes.
        """
        self.reset_low = reset_low
        self.test_high = test_high or (lambda edge: False)
        self.generators = [generator_load(0, i) for i in range(GENERATOR_COUNT)]
        self._clear_clk_domain()
        self.counter_values = [0, 0, 0, 0]
        self.counter_log = [(0, (0, 0, 0, 0))]
        self.lock_log = [(0, False)]
        self.pending_counts = {}
        self.transfers = transfers
        self.landings = {}
        for number, transfer in enumerate(transfers):
            if transfer.land_edge is not None:
                self.landings.setdefault(transfer.land_edge, []).append(number)
        self.sampled = {}
        self.epoch = 0
        self.epoch_count = 0
        self.last_disrupt = 0
        self.outputs = {}
        self.first_sample_edges = []
        self.framing_events = []
        self.hit_log = []
        self.inner_log = []
        self.row_count = [0] * 4
        self.point_words = {}
        self.point_edges = {row: set() for row in range(4)}
        reset_before = True
        bist_before = False

        for edge in range(1, edges + 1):
            in_reset = reset_low(edge) or reset_low(edge - 1) or reset_low(edge - 2)
            bist = bist_high(edge)

            if in_reset:
                self.last_disrupt = edge
                self._clear_clk_domain()
                self.generators = [generator_load(0, i) for i in range(GENERATOR_COUNT)]
                self.counter_values = [0, 0, 0, 0]
                self.pending_counts = {}
                self._log_counters(edge)
                self._log_lock(edge)
                assert edge not in self.landings, f"transfer lands at edge {edge} in reset"
                reset_before = True
                continue
            if reset_before:
                self.first_sample_edges.append(edge)
                self._new_epoch()
                reset_before = False

            if bist:
                self.last_disrupt = edge
                self.locked = False
                self._log_lock(edge)
                bist_before = True
            elif bist_before:
                self._new_epoch()
                bist_before = False

            for number in self.landings.get(edge, []):
                self._land(number, edge)

            if not bist:
                self._injector(edge)
            self._output(edge, bist)
            if not bist:
                self._sample(edge, beats.get(edge))
            for index, amount in self.pending_counts.pop(edge, {}).items():
                self.counter_values[index] = (self.counter_values[index] + amount) & MASK32
                self._log_counters(edge)

        return Result(self.outputs, self.counter_log, self.lock_log, self.transfers,
                      self.sampled, self.first_sample_edges, self.framing_events,
                      self.hit_log, self.inner_log, self.point_edges)

    # state

    def _clear_clk_domain(self):
        self.locked = False
        self.phase = 0
        self.ring = [0] * RING_SIZE
        self.active = DEFAULT_SETTINGS
        self.inner_active = DEFAULT_SETTINGS
        self.inflight = None
        self.inner_switch = None
        self.last_row0_beat = None

    def _new_epoch(self):
        self.epoch += 1
        self.epoch_count = 0
        self.last_row0_beat = None
        self.row_count = [0] * 4

    def _log_counters(self, edge):
        values = tuple(self.counter_values)
        if self.counter_log[-1][1] != values:
            self.counter_log.append((edge, values))

    def _log_lock(self, edge):
        if self.lock_log[-1][1] != self.locked:
            self.lock_log.append((edge, self.locked))

    def _count(self, edge, index, amount):
        edge += COUNT_DELAY
        if amount:
            slot = self.pending_counts.setdefault(edge, {})
            slot[index] = slot.get(index, 0) + amount

    # input register and decoder

    def _sample(self, edge, stimulus):
        if stimulus is None:
            return
        marker, hard, rel = stimulus
        beat = Beat(edge, marker, hard, rel, self.epoch, self.epoch_count)
        self.epoch_count += 1
        halves = []
        corrected = 0
        uncorrectable = 0
        for codeword in range(2):
            word = hard >> (128 * codeword) & ((1 << 128) - 1)
            reliability = reliabilities(rel >> (384 * codeword))
            decoded = chase_decode(word, reliability, self.patterns)
            halves.append(decoded)
            corrected += decoded.corrected
            uncorrectable += decoded.uncorrectable
        beat.decoded = tuple(halves)
        message = halves[0].message | halves[1].message << 120
        beat.words = [message >> (60 * row) & ((1 << 60) - 1) for row in range(4)]
        self.sampled[edge] = beat
        self._count(edge + DECODER_LATENCY, 0, corrected)
        self._count(edge + DECODER_LATENCY, 1, uncorrectable)

    def _real(self, beat):
        return beat is not None and beat.edge > self.last_disrupt

    # delay lines

    def _written(self, read_edge):
        """Edge of the write that a macro read at read_edge returns."""
        write = read_edge - (MACRO_STAGE - 1)
        while self.test_high(write):
            write -= MACRO_STAGE
            assert write > self.last_disrupt + 1, "a macro returns a word older than the last reset or BIST"
        return write

    def _trace_back(self, row, column, read_edge):
        """Follows a read of column back to the injector register of the row, or to the entry
        register. Returns ("point", edge) or ("entry", sample edge)."""
        injector_column = 3 - row
        while True:
            write = self._written(read_edge)
            if column == injector_column:
                return "point", write - 1
            if column == 0:
                return "entry", write - 1 - ENTRY_OFFSET
            read_edge = write - 1
            column -= 1

    def _point_source(self, row, edge):
        """Sample edge of the word that the injector register of row captures at edge."""
        if row == 3:
            return edge - 1 - ENTRY_OFFSET
        kind, source = self._trace_back(row, 2 - row, edge - 1)
        assert kind == "entry"
        return source

    def _exit_point(self, row, edge):
        """Injector edge of the row word that the output register captures at edge."""
        if row == 0:
            return edge - 2
        kind, point = self._trace_back(row, 2, edge - 2)
        assert kind == "point"
        return point

    # settings transfer

    def _land(self, number, edge):
        transfer = self.transfers[number]
        assert self.inflight is None, f"transfer {number} lands at {edge} while another is in flight"
        transfer.landed_at = edge
        transfer.pending_rows = {0, 1, 2, 3}
        if self.locked:
            transfer.landed_locked = True
            last = -1 if self.last_row0_beat is None else self.last_row0_beat
            transfer.target = first_start_after(last, self.phase)
        else:
            transfer.landed_locked = False
            transfer.unlocked_rule = True
        self.inflight = transfer

    def _settings_for(self, codeword):
        transfer = self.inflight
        if transfer is None:
            return self.active
        if transfer.unlocked_rule or at_or_after(codeword, transfer.target):
            return transfer.settings
        return self.active

    def _complete(self, edge):
        transfer = self.inflight
        transfer.complete_edge = edge
        self.active = transfer.settings
        self.inflight = None
        for number, other in enumerate(self.transfers):
            if other.after is not None and self.transfers[other.after] is transfer:
                land = edge + other.delay
                other.land_edge = land
                self.landings.setdefault(land, []).append(number)

    # injector

    def _draw(self, row):
        draw = 0
        for k in range(4):
            draw |= self.generators[4 * row + k] << (32 * k)
        for k in range(4):
            self.generators[4 * row + k] = xorshift(self.generators[4 * row + k])
        return draw

    def _injector(self, edge):
        locked = self.locked
        phase = self.phase
        cycle_hits = {}
        words = []
        for row in range(4):
            beat = self.sampled.get(self._point_source(row, edge))
            if not self._real(beat):
                words.append(None)
                continue
            beat_number = self.row_count[row] - 128 * row
            self.row_count[row] += 1
            self.point_edges[row].add(edge)
            words.append((beat, beat_number))
            transfer = self.inflight
            if transfer is not None and row in transfer.pending_rows:
                load = transfer.unlocked_rule
                if not load and locked:
                    load = at_or_after(symbol_place(beat_number, row, 5, phase)[0], transfer.target)
                if load:
                    for k in range(4):
                        self.generators[4 * row + k] = generator_load(transfer.settings.seed, 4 * row + k)
                    transfer.pending_rows.discard(row)
                    transfer.row_load_edges[row] = edge
                    if row == 0:
                        self.inner_switch = (edge + LATENCY - ROW_OFFSET[0], transfer.settings)
                        transfer.inner_beat = (beat.epoch, beat.index)
            draw = self._draw(row)
            word = beat.words[row]
            self.point_words[(row, edge)] = (beat, word)
            if not locked:
                continue
            for symbol in range(6):
                codeword, position = symbol_place(beat_number, row, symbol, phase)
                settings = self._settings_for(codeword)
                if settings.mode == MODE_RANDOM:
                    candidate = (draw >> (8 * symbol) & 0xFF) <= settings.threshold
                elif settings.mode == MODE_BURST:
                    candidate = settings.burst_start <= position < settings.burst_start + settings.burst_length
                else:
                    candidate = False
                if not candidate:
                    continue
                taken = cycle_hits.get(codeword, 0)
                if self.ring[codeword % RING_SIZE] + taken >= settings.cap:
                    continue
                cycle_hits[codeword] = taken + 1
                value = draw >> (10 * symbol + 48) & 0x3FF
                if value == 0:
                    value = 1
                word ^= value << (10 * symbol)
                beat.hits.append((row, symbol, codeword, position, value))
                self.hit_log.append((edge, row, beat.edge, symbol, codeword, position, value))
            self.point_words[(row, edge)] = (beat, word)
        for codeword, amount in cycle_hits.items():
            self.ring[codeword % RING_SIZE] += amount
        self._count(edge, 2, sum(cycle_hits.values()))

        # marker checks on rows 0 to 2
        errors = 0
        missed = False
        movers = []
        for row in range(3):
            if words[row] is None:
                continue
            beat, beat_number = words[row]
            marker = beat.marker >> row & 1
            expected = locked and (beat_number - phase) % FRAME_BEATS == MARKER_BEAT[row]
            if expected and not marker:
                errors += 1
                missed = True
                self.framing_events.append((edge, row, beat.edge, "missing"))
            elif marker and not expected:
                if locked:
                    errors += 1
                    self.framing_events.append((edge, row, beat.edge, "wrong"))
                movers.append((row, beat_number))
        self._count(edge, 3, errors)
        if movers:
            row, beat_number = movers[0]
            new_phase = (beat_number - MARKER_BEAT[row]) % FRAME_BEATS
            changed = not locked or new_phase != phase
            self.locked = True
            self.phase = new_phase
            if changed:
                self.ring = [0] * RING_SIZE
                if locked and self.inflight is not None:
                    self.inflight.unlocked_rule = True
        elif missed:
            self.locked = False
            if self.inflight is not None:
                self.inflight.unlocked_rule = True
        self._log_lock(edge)

        if words[0] is not None:
            beat, beat_number = words[0]
            if locked:
                codeword = symbol_place(beat_number, 0, 5, phase)[0]
                self.ring[(codeword + 2) % RING_SIZE] = 0
            self.last_row0_beat = beat_number

        if self.inflight is not None and not self.inflight.pending_rows:
            self._complete(edge)

    # encoder, inner mask and output register

    def _output(self, edge, bist):
        lead = self.point_words.get((0, self._exit_point(0, edge)))
        if bist or lead is None or not self._real(lead[0]):
            return
        beat = lead[0]
        if self.inner_switch is not None and self.inner_switch[0] == edge:
            settings = self.inner_switch[1]
            self.inner_active = settings
            for index in range(16, 20):
                self.generators[index] = generator_load(settings.seed, index)
            self.inner_switch = None
        row_words = []
        for row in range(4):
            point = self._exit_point(row, edge)
            assert (row, point) in self.point_words, f"output at {edge} takes a row {row} word that no model holds"
            row_words.append(self.point_words[(row, point)][1])
        data = 0
        for codeword in range(2):
            message = row_words[2 * codeword] | row_words[2 * codeword + 1] << 60
            word = encode(message)
            low = 16 + 2 * codeword
            draw = self.generators[low] | self.generators[low + 1] << 32
            self.generators[low] = xorshift(self.generators[low])
            self.generators[low + 1] = xorshift(self.generators[low + 1])
            settings = self.inner_active
            if settings.inner_enable:
                for d in range(min(settings.inner_weight, 4)):
                    position = draw >> (16 * d) & 0x7F
                    if (draw >> (16 * d + 8) & 0xFF) <= settings.inner_threshold:
                        word ^= 1 << position
                        self.inner_log.append((edge, codeword, position))
            data |= word << (128 * codeword)
        self.outputs[edge] = (data, beat.edge)
