MASK32 = 0xFFFFFFFF

GROUPS = 64
GROUP_WEIGHTS = 32
BEATS_PER_ROW = 17
ACT_BEATS = 64
ROUTER_ROWS = 16
GATE_ENTRIES = 128
VERSION = 1

KIND_ROUTER = 0
KIND_UP = 1
KIND_DOWN = 2
KIND_RESERVED = 3

ADDR_CAPABILITY = 0x000
ADDR_CONTROL = 0x004
ADDR_STATUS = 0x008
ADDR_GATE_BASE = 0x400

STATUS_FILL_ERROR = 1
STATUS_ACT_ERROR = 2
STATUS_REJECTED = 4

INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1


# STIMULUS GENERATOR
# The testbench holds the same functions, so that both sides build identical
# beats from a seed and no stimulus file is needed.

def xorshift32(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


def mix32(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x85EBCA6B) & MASK32
    value ^= value >> 13
    value = (value * 0xC2B2AE35) & MASK32
    value ^= value >> 16
    return value if value else 1


def row_state(seed, row):
    return mix32(seed ^ ((row * 0x9E3779B9) & MASK32))


class RowGenerator:
    """Sixteen words per fill beat, restarted from a row seed at every row."""

    def __init__(self, seed, row_map=None):
        self.seed = seed
        self.row_map = row_map
        self.row = 0
        self.beat = 0
        self.state = 0

    def row_seed(self, row):
        if self.row_map is not None and row < ROUTER_ROWS:
            row = (self.row_map >> (4 * row)) & 0xF
        return row_state(self.seed, row)

    def next_words(self):
        if self.beat == 0:
            self.state = self.row_seed(self.row)
        words = []
        for _ in range(16):
            self.state = xorshift32(self.state)
            words.append(self.state)
        self.beat += 1
        if self.beat == BEATS_PER_ROW:
            self.beat = 0
            self.row += 1
        return words


def fill_packet(seed, beats, row_map=None):
    """Fill beats as (words, tlast), with fill_tlast on the last beat sent."""
    generator = RowGenerator(seed, row_map)
    return [(generator.next_words(), index == beats - 1) for index in range(beats)]


def act_packet(seed, beats):
    """Activation beats as (words, tlast), eight words a beat."""
    state = mix32(seed ^ 0xA5A5A5A5)
    packet = []
    for index in range(beats):
        words = []
        for _ in range(8):
            state = xorshift32(state)
            words.append(state)
        packet.append((words, index == beats - 1))
    return packet


def gate_table_values(seed):
    """Register values (g1 in [8:0], g2 in [24:16]) for the 128 entries."""
    state = mix32(seed)
    values = []
    for _ in range(GATE_ENTRIES):
        state = xorshift32(state)
        values.append(state & 0x01FF01FF)
    return values


# ARITHMETIC HELPERS

def to_int32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def signed_nibble_table():
    table = []
    for half in range(1 << 16):
        nibbles = []
        for position in range(4):
            nibble = (half >> (4 * position)) & 0xF
            nibbles.append(nibble - 16 if nibble & 8 else nibble)
        table.append(tuple(nibbles))
    return table


NIBBLES = signed_nibble_table()


def word_weights(word):
    return NIBBLES[word & 0xFFFF] + NIBBLES[word >> 16]


def word_activations(word):
    values = []
    for position in range(4):
        byte = (word >> (8 * position)) & 0xFF
        values.append(byte - 256 if byte & 0x80 else byte)
    return values


def round_half_even_shift8(value):
    quotient = value >> 8
    remainder = value & 0xFF
    if remainder > 128 or (remainder == 128 and quotient & 1):
        quotient += 1
    return quotient


def saturate32(value):
    return max(INT32_MIN, min(INT32_MAX, value))


def merge(g1, g2, top_sum, second_sum):
    return saturate32(round_half_even_shift8(g1 * top_sum + g2 * second_sum))


def top_two(scores):
    top = 0
    for row in range(1, len(scores)):
        if scores[row] > scores[top]:
            top = row
    second = None
    for row in range(len(scores)):
        if row == top:
            continue
        if second is None or scores[row] > scores[second]:
            second = row
    return top, second


def gate_index(top_score, second_score, gate_shift):
    difference = top_score - second_score
    return min(GATE_ENTRIES - 1, difference >> gate_shift)


# COMMAND AND RESPONSE WORDS

def command_word(kind, load=False, tag=0, rows=1, reserved=0):
    word = kind & 3
    word |= int(bool(load)) << 2
    word |= (tag & 7) << 4
    word |= ((rows - 1) & 0x7FF) << 8
    return word | reserved


def decode_command(word):
    return {
        "kind": word & 3,
        "load": bool((word >> 2) & 1),
        "tag": (word >> 4) & 7,
        "rows": ((word >> 8) & 0x7FF) + 1,
    }


def response_word(tag, fill_error=False, act_error=False, rejected=False,
                  top=0, second=0, top_gate=0, second_gate=0):
    word = tag & 7
    word |= int(fill_error) << 3
    word |= int(act_error) << 4
    word |= int(rejected) << 5
    word |= (top & 0xF) << 6
    word |= (second & 0xF) << 10
    word |= (top_gate & 0x1FF) << 14
    word |= (second_gate & 0x1FF) << 23
    return word


class PassResult:
    def __init__(self, response, rows):
        self.response = response
        self.rows = rows

    def beats(self):
        """Result beats as lists of four words, unused words zero."""
        words = [row & MASK32 for row in self.rows]
        while len(words) % 4:
            words.append(0)
        return [words[index:index + 4] for index in range(0, len(words), 4)]


class Engine:
    def __init__(self, lanes=4):
        self.lanes = lanes
        self.gate_table = [None] * GATE_ENTRIES
        self.activation = None
        self.core_reset()

    # RESET

    def core_reset(self):
        self.control = 0
        self.status = 0
        self.top_expert = 0
        self.second_expert = 0
        self.top_gate = 0
        self.second_gate = 0

    def drop_activation(self):
        """An interrupted load leaves the store partly written."""
        self.activation = None

    # REGISTERS

    def apb_write(self, address, data):
        """Returns pslverr."""
        address &= 0xFFC
        if address == ADDR_CAPABILITY:
            return False
        if address == ADDR_CONTROL:
            self.control = data & 0x1F
            return False
        if address == ADDR_STATUS:
            self.status &= ~data & 7
            return False
        if ADDR_GATE_BASE <= address < ADDR_GATE_BASE + 4 * GATE_ENTRIES:
            self.gate_table[(address - ADDR_GATE_BASE) >> 2] = data & 0x01FF01FF
            return False
        return True

    def apb_read(self, address):
        """Returns (prdata, pslverr)."""
        address &= 0xFFC
        if address == ADDR_CAPABILITY:
            return self.lanes | (VERSION << 8), False
        if address == ADDR_CONTROL:
            return self.control, False
        if address == ADDR_STATUS:
            return self.status, False
        if ADDR_GATE_BASE <= address < ADDR_GATE_BASE + 4 * GATE_ENTRIES:
            value = self.gate_table[(address - ADDR_GATE_BASE) >> 2]
            if value is None:
                raise ValueError("read of a gate entry that was never written")
            return value, False
        return 0, True

    # STREAMS

    @staticmethod
    def take_fill(fill_stream, rows):
        """Weight beats of the pass, and whether fill_tlast was misplaced."""
        expected = BEATS_PER_ROW * rows
        beats = []
        error = False
        while len(beats) < expected:
            words, last = next(fill_stream)
            beats.append(words)
            if last and len(beats) < expected:
                error = True
                beats.extend([[0] * 16] * (expected - len(beats)))
                return beats, error
        if not last:
            error = True
            while not last:
                _, last = next(fill_stream)
        return beats, error

    @staticmethod
    def take_activation(act_stream):
        words = []
        error = False
        while len(words) < ACT_BEATS:
            beat, last = next(act_stream)
            words.append(beat)
            if last and len(words) < ACT_BEATS:
                error = True
                words.extend([[0] * 8] * (ACT_BEATS - len(words)))
                break
        if not error and not last:
            error = True
            while not last:
                _, last = next(act_stream)
        vector = []
        for beat in words:
            for word in beat:
                vector.extend(word_activations(word))
        return vector, error

    # ARITHMETIC

    def row_group_sums(self, beats, row):
        """Scaled sums P(g) of one row, g = 0 to 63."""
        base = BEATS_PER_ROW * row
        scale_words = beats[base]
        scales = []
        for word in scale_words:
            scales.extend((word >> (8 * position)) & 0xFF for position in range(4))
        sums = []
        vector = self.activation
        for beat in range(16):
            words = beats[base + 1 + beat]
            for slot in range(4):
                group = 4 * beat + slot
                weights = ()
                for word in words[4 * slot:4 * slot + 4]:
                    weights += word_weights(word)
                column = GROUP_WEIGHTS * group
                group_sum = sum(map(int.__mul__, weights, vector[column:column + GROUP_WEIGHTS]))
                sums.append(group_sum * scales[group])
        return sums

    # PASSES

    def run_pass(self, command, fill_stream, act_stream):
        """Runs one command against iterators of (words, tlast) beats."""
        fields = decode_command(command)
        kind = fields["kind"]
        tag = fields["tag"]
        if kind == KIND_RESERVED:
            self.status |= STATUS_REJECTED
            return PassResult(response_word(tag, rejected=True), [])

        rows = ROUTER_ROWS if kind == KIND_ROUTER else fields["rows"]
        beats, fill_error = self.take_fill(fill_stream, rows)
        act_error = False
        if fields["load"]:
            self.activation, act_error = self.take_activation(act_stream)
        if self.activation is None:
            raise ValueError("pass reads an activation store left undefined")
        if fill_error:
            self.status |= STATUS_FILL_ERROR
        if act_error:
            self.status |= STATUS_ACT_ERROR

        results = []
        for row in range(rows):
            sums = self.row_group_sums(beats, row)
            if kind == KIND_DOWN:
                top_sum = to_int32(sum(sums[:GROUPS // 2]))
                second_sum = to_int32(sum(sums[GROUPS // 2:]))
                results.append(merge(self.top_gate, self.second_gate, top_sum, second_sum))
            else:
                results.append(to_int32(sum(sums)))

        if kind != KIND_ROUTER:
            return PassResult(response_word(tag, fill_error, act_error), results)

        top, second = top_two(results)
        index = gate_index(results[top], results[second], self.control & 0x1F)
        entry = self.gate_table[index]
        if entry is None:
            raise ValueError("router pass looks up gate entry %d, never written" % index)
        self.top_expert = top
        self.second_expert = second
        self.top_gate = entry & 0x1FF
        self.second_gate = (entry >> 16) & 0x1FF
        response = response_word(tag, fill_error, act_error, False, top, second,
                                 self.top_gate, self.second_gate)
        result = PassResult(response, results)
        result.gate_index = index
        return result
