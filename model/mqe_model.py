# Cloquet-MQE reference model

from dataclasses import dataclass

# catalogue values
SESSION_BITS = 8
SESSIONS = 1 << SESSION_BITS
SEQUENCE_BITS = 32
MAX_ENTRIES = 32
COUNT_BITS = 6
SLICES = 4
SLICE_SELECT_BITS = 2
LOCAL_SERIES_BITS = 9
SERIES_PER_SLICE = 1 << LOCAL_SERIES_BITS
SERIES_INDEX_BITS = 11
CLASS_BITS = 11
CLASSES = 1 << CLASS_BITS
PRICE_BITS = 20
QUANTITY_BITS = 12
SIDE_BITS = PRICE_BITS + QUANTITY_BITS
QUOTE_BITS = 2 * SIDE_BITS
MULTIPLIER_BITS = 16
NOTIONAL_BITS = PRICE_BITS + QUANTITY_BITS + MULTIPLIER_BITS
BAND_BITS = 19
TICK_CODE_BITS = 4
MAKER_SLOTS = 4
SLOT_BITS = 2
BLOCK_COUNTER_BITS = 16
CLASS_WORD_BITS = PRICE_BITS + BAND_BITS
STATUS_BITS = 4
RING_FRAME_BYTES = 13
RING_DATA_BYTES = 8
TOP_TABLE_LIMITS = 0
TOP_TABLE_STATE = 1
TOP_TABLE_CLASS = 2
SLICE_TABLE_SERIES = 0
SLICE_TABLE_QUOTE = 1

# ring nodes of one engine, the top's first
RING_NODES = 1 + SLICES

# entry status codes
ST_NONE = 0
ST_ACCEPTED = 1
ST_ABSENT = 2
ST_LENGTH = 3
ST_BLOCK = 4
ST_SERIES = 5
ST_BAND = 6
ST_TICK = 7
ST_CROSSED = 8
ST_QUANTITY = 9
ST_NOTIONAL = 10

# block status codes
BS_ACCEPTED = 0
BS_DISABLED = 1
BS_UNARMED = 2
BS_GAP = 3
BS_REPLAY = 4
BS_BAD_COUNT = 5
BS_HEADER_ONLY = 6
BS_SHORT = 7
BS_LONG = 8

# ring command and result
RING_WRITE = 0x80
RING_TABLE_MASK = 0x03
RING_RESERVED_MASK = 0x7C
RESULT_NONE = 0
RESULT_DONE = 1
RESULT_ERROR = 2


class UndefinedState(Exception):
    pass


def mask(bits):
    return (1 << bits) - 1


def bits_of(word, lsb, width):
    return (word >> lsb) & mask(width)


@dataclass(frozen=True)
class Limits:
    enable: int
    slot: int
    max_quantity: int
    max_notional: int
    reserved: int = 0

    def pack(self):
        return (self.enable
                | self.slot << 1
                | self.max_quantity << 3
                | self.max_notional << 15
                | self.reserved << 63)

    @classmethod
    def unpack(cls, word):
        return cls(bits_of(word, 0, 1), bits_of(word, 1, SLOT_BITS), bits_of(word, 3, QUANTITY_BITS),
                   bits_of(word, 15, NOTIONAL_BITS), bits_of(word, 63, 1))


@dataclass(frozen=True)
class SessionState:
    sequence: int
    accepted: int = 0
    rejected: int = 0

    def pack(self):
        return self.sequence | self.accepted << 32 | self.rejected << 48

    @classmethod
    def unpack(cls, word):
        return cls(bits_of(word, 0, SEQUENCE_BITS), bits_of(word, 32, BLOCK_COUNTER_BITS),
                   bits_of(word, 48, BLOCK_COUNTER_BITS))


@dataclass(frozen=True)
class ClassWord:
    reference: int
    band: int

    def pack(self):
        return self.reference | self.band << PRICE_BITS

    @classmethod
    def unpack(cls, word):
        return cls(bits_of(word, 0, PRICE_BITS), bits_of(word, PRICE_BITS, BAND_BITS))


@dataclass(frozen=True)
class SeriesDefinition:
    valid: int
    class_index: int
    tick: int
    max_quantity: int
    multiplier: int
    reserved: int = 0

    def pack(self):
        return (self.valid
                | self.class_index << 1
                | self.tick << 12
                | self.max_quantity << 16
                | self.multiplier << 28
                | self.reserved << 44)

    @classmethod
    def unpack(cls, word):
        return cls(bits_of(word, 0, 1), bits_of(word, 1, CLASS_BITS), bits_of(word, 12, TICK_CODE_BITS),
                   bits_of(word, 16, QUANTITY_BITS), bits_of(word, 28, MULTIPLIER_BITS), bits_of(word, 44, 20))


@dataclass(frozen=True)
class Quote:
    bid_price: int
    bid_quantity: int
    ask_price: int
    ask_quantity: int

    def pack(self):
        return (self.bid_price
                | self.bid_quantity << PRICE_BITS
                | self.ask_price << SIDE_BITS
                | self.ask_quantity << (SIDE_BITS + PRICE_BITS))

    @classmethod
    def unpack(cls, word):
        return cls(bits_of(word, 0, PRICE_BITS), bits_of(word, PRICE_BITS, QUANTITY_BITS),
                   bits_of(word, SIDE_BITS, PRICE_BITS), bits_of(word, SIDE_BITS + PRICE_BITS, QUANTITY_BITS))

    def live_sides(self):
        sides = ((self.bid_price, self.bid_quantity), (self.ask_price, self.ask_quantity))
        return [side for side in sides if side[1] != 0]


# beat formats

def header_beat(session, sequence, count, reserved=0):
    return session | sequence << 8 | count << 40 | reserved << 46


def series_number(series_index, class_index, ignored=0):
    return series_index | class_index << SERIES_INDEX_BITS | ignored << 22


def entry_beat(number, quote):
    return number | quote.pack() << 64


def ring_frame(hop, command, address, data=0, result=RESULT_NONE):
    return (bytes([hop, command, address & 0xFF, address >> 8])
            + data.to_bytes(RING_DATA_BYTES, 'little')
            + bytes([result]))


# entry checks in priority order

def entry_checks(definition, class_word, limits, entry_class, quote):
    sides = quote.live_sides()

    def class_checked():
        if class_word is None:
            raise UndefinedState(f'class word {entry_class} read before it was written')
        return class_word

    def series_failed():
        return not definition.valid or definition.class_index != entry_class

    def band_failed():
        word = class_checked()
        return any(abs(price - word.reference) > word.band for price, _ in sides)

    def tick_failed():
        return any(price % (1 << definition.tick) for price, _ in sides)

    def crossed():
        return len(sides) == 2 and quote.bid_price >= quote.ask_price

    def quantity_failed():
        return any(quantity > definition.max_quantity or quantity > limits.max_quantity for _, quantity in sides)

    def notional_failed():
        return any(price * quantity * definition.multiplier > limits.max_notional for price, quantity in sides)

    return ((ST_SERIES, series_failed), (ST_BAND, band_failed), (ST_TICK, tick_failed),
            (ST_CROSSED, crossed), (ST_QUANTITY, quantity_failed), (ST_NOTIONAL, notional_failed))


def entry_status(definition, class_word, limits, entry_class, quote):
    for code, failed in entry_checks(definition, class_word, limits, entry_class, quote):
        if failed():
            return code
    return ST_ACCEPTED


def entry_failures(definition, class_word, limits, entry_class, quote):
    return [code for code, failed in entry_checks(definition, class_word, limits, entry_class, quote) if failed()]


class Block:
    def __init__(self, session, sequence, count):
        self.session = session
        self.sequence = sequence
        self.count = count
        self.status = BS_ACCEPTED
        self.beats = 0
        self.nibbles = [ST_NONE] * MAX_ENTRIES

    def tag(self):
        return self.session | self.sequence << 8 | self.status << 40

    def data(self):
        return sum(nibble << (STATUS_BITS * position) for position, nibble in enumerate(self.nibbles))


class Table:
    def __init__(self, name, size, width):
        self.name = name
        self.words = [None] * size
        self.width = width

    def read(self, address):
        word = self.words[address]
        if word is None:
            raise UndefinedState(f'{self.name} word {address} read before it was written')
        return word


class Engine:
    def __init__(self):
        self.limits = Table('session limits', SESSIONS, 64)
        self.state = Table('session state', SESSIONS, 64)
        self.classes = Table('class table', CLASSES, CLASS_WORD_BITS)
        self.series = [Table(f'slice {n} series definitions', SERIES_PER_SLICE, 64) for n in range(SLICES)]
        self.quotes = [Table(f'slice {n} quote state', MAKER_SLOTS * SERIES_PER_SLICE, QUOTE_BITS)
                       for n in range(SLICES)]
        self.armed = [False] * SESSIONS
        self.block = None
        self.acks = []
        self.replacements = [[] for _ in range(SLICES)]
        self.discarded = 0

    # resets

    def core_reset(self):
        self.armed = [False] * SESSIONS
        self.block = None

    # ingest framing

    def beat(self, first, last, data):
        if self.block is None:
            if first:
                self._header(last, data)
            else:
                self.discarded += 1
            return

        self._entry(data)
        if last:
            self._close()

    def _header(self, last, data):
        session = bits_of(data, 0, SESSION_BITS)
        sequence = bits_of(data, 8, SEQUENCE_BITS)
        count = bits_of(data, 40, COUNT_BITS)
        block = Block(session, sequence, count)

        # reject a malformed header before the session tables
        if last:
            block.status = BS_HEADER_ONLY
            self.acks.append((block.tag(), block.data()))
            return
        if count == 0 or count > MAX_ENTRIES:
            block.status = BS_BAD_COUNT
        else:
            block.status = self._judge(session, sequence)
        self.block = block

    def _judge(self, session, sequence):
        limits = Limits.unpack(self.limits.read(session))
        if not limits.enable:
            return BS_DISABLED
        if not self.armed[session]:
            return BS_UNARMED

        state = SessionState.unpack(self.state.read(session))
        counter_mask = mask(BLOCK_COUNTER_BITS)
        if sequence > state.sequence:
            status = BS_GAP
            state = SessionState(state.sequence, state.accepted, (state.rejected + 1) & counter_mask)
        elif sequence < state.sequence:
            status = BS_REPLAY
            state = SessionState(state.sequence, state.accepted, (state.rejected + 1) & counter_mask)
        else:
            # Stop at the last sequence number, because the expected sequence does not wrap.
            if state.sequence == mask(SEQUENCE_BITS):
                raise UndefinedState(f'session {session} accepted its last sequence number')
            status = BS_ACCEPTED
            state = SessionState(state.sequence + 1, (state.accepted + 1) & counter_mask, state.rejected)
        self.state.words[session] = state.pack()
        return status

    def _entry(self, data):
        block = self.block
        position = block.beats
        block.beats += 1
        if position >= MAX_ENTRIES:
            return

        if block.status != BS_ACCEPTED:
            block.nibbles[position] = ST_BLOCK
        elif position < block.count:
            block.nibbles[position] = self._apply_entry(block.session, data)
        else:
            block.nibbles[position] = ST_LENGTH

    def _close(self):
        block = self.block
        if block.status == BS_ACCEPTED:
            if block.beats < block.count:
                block.status = BS_SHORT
                for position in range(block.beats, block.count):
                    block.nibbles[position] = ST_ABSENT
            elif block.beats > block.count:
                block.status = BS_LONG
        self.acks.append((block.tag(), block.data()))
        self.block = None

    # slice checks and quote store

    def _apply_entry(self, session, data):
        series_index = bits_of(data, 0, SERIES_INDEX_BITS)
        entry_class = bits_of(data, SERIES_INDEX_BITS, CLASS_BITS)
        new_word = bits_of(data, 64, QUOTE_BITS)
        slice_index = series_index & (SLICES - 1)
        local = series_index >> 2

        definition = SeriesDefinition.unpack(self.series[slice_index].read(local))
        class_raw = self.classes.words[entry_class]
        class_word = None if class_raw is None else ClassWord.unpack(class_raw)
        limits = Limits.unpack(self.limits.read(session))
        quote = Quote.unpack(new_word)

        status = entry_status(definition, class_word, limits, entry_class, quote)
        if status != ST_ACCEPTED:
            return status

        address = limits.slot << LOCAL_SERIES_BITS | local
        old_word = self.quotes[slice_index].read(address)
        self.quotes[slice_index].words[address] = new_word

        bid_changed = int(bits_of(old_word, 0, SIDE_BITS) != bits_of(new_word, 0, SIDE_BITS))
        ask_changed = int(bits_of(old_word, SIDE_BITS, SIDE_BITS) != bits_of(new_word, SIDE_BITS, SIDE_BITS))
        pulled = int(quote.bid_quantity == 0 and quote.ask_quantity == 0)
        tag = series_index | limits.slot << 11 | bid_changed << 13 | ask_changed << 14 | pulled << 15
        self.replacements[slice_index].append((tag, new_word << 64 | old_word))
        return ST_ACCEPTED

    # configuration ring

    def _node_tables(self, node):
        if node == 0:
            return {TOP_TABLE_LIMITS: self.limits, TOP_TABLE_STATE: self.state, TOP_TABLE_CLASS: self.classes}
        return {SLICE_TABLE_SERIES: self.series[node - 1], SLICE_TABLE_QUOTE: self.quotes[node - 1]}

    def ring_frame(self, frame):
        if len(frame) != RING_FRAME_BYTES:
            raise ValueError(f'ring frame of {len(frame)} bytes, the model takes only {RING_FRAME_BYTES}')
        frame = bytearray(frame)
        for node in range(RING_NODES):
            if frame[0] == 0:
                self._execute(node, frame)
            frame[0] = (frame[0] - 1) & 0xFF
        return bytes(frame)

    def _execute(self, node, frame):
        command = frame[1]
        address = frame[2] | frame[3] << 8
        table_index = command & RING_TABLE_MASK
        table = self._node_tables(node).get(table_index)
        if command & RING_RESERVED_MASK or table is None or address >= len(table.words):
            frame[12] = RESULT_ERROR
            return

        if command & RING_WRITE:
            table.words[address] = int.from_bytes(frame[4:12], 'little') & mask(table.width)
            if node == 0 and table_index == TOP_TABLE_STATE:
                self.armed[address] = True
        else:
            frame[4:12] = table.read(address).to_bytes(RING_DATA_BYTES, 'little')
        frame[12] = RESULT_DONE
