# Cloquet-MQE reference model tests

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import mqe_model as mqe

# field positions typed in by hand, apart from the model's encoders

SESSION = 3
SLOT = 2
SEQUENCE = 41
LIMITS_WORD = 1 | SLOT << 1 | 100 << 3 | 1000000 << 15
CLASS_WORD = 5000 | 200 << 20

# series 165 is slice 1, local 41, and shares quote word 20 with series 161 (local 40)
SERIES = 165
SIBLING = 161
INVALID = 169
DEFINITION = 1 | 9 << 1 | 2 << 12 | 50 << 16 | 3 << 28
SIBLING_DEFINITION = 1 | 9 << 1 | 0 << 12 | 4095 << 16 | 200 << 28
INVALID_DEFINITION = 0 | 9 << 1 | 2 << 12 | 50 << 16 | 3 << 28
OLD = 0x00A013EC_00A01324
SIBLING_OLD = 0x00100001_00100000


def frame(hop, command, address, data=0, result=0):
    return bytes([hop, command, address & 0xFF, address >> 8]) + data.to_bytes(8, 'little') + bytes([result])


def write(engine, hop, table, address, value):
    answer = engine.ring_frame(frame(hop, 0x80 | table, address, value))
    assert answer[12] == 1


def read(engine, hop, table, address):
    answer = engine.ring_frame(frame(hop, table, address))
    assert answer[12] == 1
    return int.from_bytes(answer[4:12], 'little')


def header(session, sequence, count):
    return session | sequence << 8 | count << 40


def entry(series, class_index, bid_price, bid_quantity, ask_price, ask_quantity):
    return (series | class_index << 11 | bid_price << 64 | bid_quantity << 84
            | ask_price << 96 | ask_quantity << 116)


def send(engine, beats):
    for first, last, data in beats:
        engine.beat(first, last, data)


def block(engine, entries, session=SESSION, sequence=SEQUENCE, count=None):
    if count is None:
        count = len(entries)
    beats = [(1, 0, header(session, sequence, count))]
    beats += [(0, position == len(entries) - 1, data) for position, data in enumerate(entries)]
    send(engine, beats)


@pytest.fixture
def engine():
    engine = mqe.Engine()
    write(engine, 0, 0, SESSION, LIMITS_WORD)
    write(engine, 0, 1, SESSION, SEQUENCE)
    write(engine, 0, 2, 9, CLASS_WORD)
    write(engine, 2, 0, 41, DEFINITION)
    write(engine, 2, 0, 40, SIBLING_DEFINITION)
    write(engine, 2, 0, 42, INVALID_DEFINITION)
    write(engine, 2, 1, SLOT << 9 | 41, OLD)
    write(engine, 2, 1, SLOT << 9 | 40, SIBLING_OLD)
    return engine


def test_accepted_entry(engine):
    print('accepted entry and its replacement')
    block(engine, [entry(SERIES, 9, 4996, 20, 5004, 30)])
    assert engine.acks == [(0x0_00000029_03, 0x1)]
    assert engine.replacements[1] == [(0x70A5, 0x01E0138C01401384_00A013EC00A01324)]
    assert engine.replacements[0] == engine.replacements[2] == engine.replacements[3] == []


ENTRY_CASES = [
    ('series invalid', entry(INVALID, 9, 4996, 20, 5004, 30), 5),
    ('series class', entry(SERIES, 10, 4996, 20, 5004, 30), 5),
    ('band', entry(SERIES, 9, 4796, 20, 5004, 30), 6),
    ('band edge', entry(SERIES, 9, 4800, 20, 5200, 30), 1),
    ('tick', entry(SERIES, 9, 4996, 20, 5006, 30), 7),
    ('crossed', entry(SERIES, 9, 5000, 20, 5000, 30), 8),
    ('quantity series', entry(SERIES, 9, 4996, 51, 5004, 30), 9),
    ('quantity session', entry(SIBLING, 9, 4996, 0, 5004, 101), 9),
    ('notional at limit', entry(SIBLING, 9, 5000, 1, 5001, 0), 1),
    ('notional', entry(SIBLING, 9, 4999, 0, 5000, 2), 10),
    ('skipped side', entry(SERIES, 9, 9999, 0, 5004, 30), 1),
    ('pulled bid off the tick', entry(SERIES, 9, 4997, 0, 5004, 30), 1),
    ('pulled bid above the ask', entry(SERIES, 9, 5008, 0, 5004, 30), 1),
    ('pulled ask outside the band', entry(SERIES, 9, 4996, 20, 9000, 0), 1),
    ('pulled ask off the tick', entry(SERIES, 9, 4996, 20, 4999, 0), 1),
    ('pulled ask below the bid', entry(SERIES, 9, 4996, 20, 4992, 0), 1),
]


@pytest.mark.parametrize('name, data, status', ENTRY_CASES, ids=[case[0] for case in ENTRY_CASES])
def test_entry_status(engine, name, data, status):
    print(f'entry status {name}')
    block(engine, [data])
    assert engine.acks == [(0x0_00000029_03, status)]
    assert len(engine.replacements[1]) == (status == 1)


NOTIONAL_CASES = [
    ('bid at the limit', 999800, entry(SIBLING, 9, 4999, 1, 5000, 0), 1),
    ('ask one above', 999999, entry(SIBLING, 9, 4999, 1, 5000, 1), 10),
    ('bid one above', 999799, entry(SIBLING, 9, 4999, 1, 5000, 0), 10),
]


@pytest.mark.parametrize('name, limit, data, status', NOTIONAL_CASES, ids=[case[0] for case in NOTIONAL_CASES])
def test_notional_step(engine, name, limit, data, status):
    print(f'notional {name}')
    write(engine, 0, 0, SESSION, 1 | SLOT << 1 | 100 << 3 | limit << 15)
    block(engine, [data])
    assert engine.acks == [(0x0_00000029_03, status)]


def test_pull(engine):
    print('pull of both sides')
    block(engine, [entry(SERIES, 9, 7, 0, 3, 0)])
    assert engine.acks == [(0x0_00000029_03, 0x1)]
    assert engine.replacements[1] == [(0xF0A5, 0x00000003_00000007_00A013EC00A01324)]


def test_shared_quote_word(engine):
    print('two series in one quote word')
    block(engine, [entry(SERIES, 9, 4996, 20, 5004, 30),
                   entry(SIBLING, 9, 4999, 1, 5000, 1),
                   entry(SERIES, 9, 4996, 20, 5008, 30)])
    assert engine.acks == [(0x0_00000029_03, 0x111)]
    assert engine.replacements[1] == [
        (0x70A5, 0x01E0138C01401384_00A013EC00A01324),
        (0x70A1, 0x00101388_00101387_00100001_00100000),
        (0x50A5, 0x01E01390_01401384_01E0138C01401384),
    ]


BLOCK_CASES = [
    ('header only', SESSION, SEQUENCE, 1, 0, 0x6_00000029_03, 0x0),
    ('count 0', SESSION, SEQUENCE, 0, 2, 0x5_00000029_03, 0x44),
    ('count 33', SESSION, SEQUENCE, 33, 1, 0x5_00000029_03, 0x4),
    ('disabled', 4, SEQUENCE, 2, 2, 0x1_00000029_04, 0x44),
    ('unarmed', 5, SEQUENCE, 1, 1, 0x2_00000029_05, 0x4),
    ('gap', SESSION, 42, 1, 1, 0x3_0000002A_03, 0x4),
    ('replay', SESSION, 40, 3, 3, 0x4_00000028_03, 0x444),
]


@pytest.mark.parametrize('name, session, sequence, count, entries, tag, data', BLOCK_CASES,
                         ids=[case[0] for case in BLOCK_CASES])
def test_block_status(engine, name, session, sequence, count, entries, tag, data):
    print(f'block status {name}')
    write(engine, 0, 0, 4, 0)
    write(engine, 0, 1, 4, SEQUENCE)
    write(engine, 0, 0, 5, LIMITS_WORD)
    beats = [(1, entries == 0, header(session, sequence, count))]
    beats += [(0, position == entries - 1, entry(SERIES, 9, 4996, 20, 5004, 30)) for position in range(entries)]
    send(engine, beats)
    assert engine.acks == [(tag, data)]
    assert engine.replacements[1] == []


def test_short_block(engine):
    print('early in_last')
    block(engine, [entry(SERIES, 9, 4996, 20, 5004, 30), entry(SERIES, 9, 4800, 1, 4804, 1)], count=4)
    assert engine.acks == [(0x7_00000029_03, 0x2211)]
    assert len(engine.replacements[1]) == 2
    block(engine, [entry(SERIES, 9, 4996, 20, 5004, 30)], sequence=42)
    assert engine.acks[1] == (0x0_0000002A_03, 0x1)


def test_long_block(engine):
    print('late in_last, past 32 beats')
    entries = [entry(SERIES, 9, 4996, 20, 5004, 30)] + [entry(SERIES, 9, 4800, 1, 4804, 1)] * 33
    block(engine, entries, count=1)
    assert engine.acks == [(0x8_00000029_03, 0x33333333_33333333_33333333_33333331)]
    assert len(engine.replacements[1]) == 1


def test_discard_before_header(engine):
    print('beats without in_first')
    send(engine, [(0, 0, header(SESSION, SEQUENCE, 1)), (0, 1, entry(SERIES, 9, 4996, 20, 5004, 30))])
    assert engine.acks == [] and engine.discarded == 2
    block(engine, [entry(SERIES, 9, 4996, 20, 5004, 30)])
    assert engine.acks == [(0x0_00000029_03, 0x1)]


def test_session_state_written_back(engine):
    print('sequence and counters written back')
    write(engine, 0, 1, SESSION, 0xFFFF_0007_00000029)
    block(engine, [entry(SERIES, 9, 4996, 20, 5004, 30)], sequence=50)
    block(engine, [entry(SERIES, 9, 4996, 20, 5004, 30)])
    assert read(engine, 0, 1, SESSION) == 0x0000_0008_0000002A


def test_core_reset_disarms(engine):
    print('core reset disarms every session')
    engine.core_reset()
    block(engine, [entry(SERIES, 9, 4996, 20, 5004, 30)])
    write(engine, 0, 1, SESSION, SEQUENCE)
    block(engine, [entry(SERIES, 9, 4996, 20, 5004, 30)])
    assert engine.acks == [(0x2_00000029_03, 0x4), (0x0_00000029_03, 0x1)]


def test_ring_read(engine):
    print('ring read of a class word')
    answer = engine.ring_frame(frame(0, 2, 9, 0xFFFF_FFFF_FFFF_FFFF))
    assert answer.hex() == 'fb020900' + '8813800c00000000' + '01'
    answer = engine.ring_frame(frame(2, 1, SLOT << 9 | 41, 0))
    assert answer.hex() == 'fd012904' + '2413a000ec13a000' + '01'


def test_ring_other_hop(engine):
    print('frame for another engine')
    sent = frame(7, 0x80, 41, 0x1234, 0)
    assert engine.ring_frame(sent) == bytes([2]) + sent[1:]


BAD_FRAMES = [
    ('reserved command bit', 2, 0x84, 41),
    ('unknown slice table', 2, 0x82, 41),
    ('unknown top table', 0, 0x83, 9),
    ('series address', 2, 0x80, 512 + 41),
    ('class address', 0, 0x82, 2048 + 9),
]


@pytest.mark.parametrize('name, hop, command, address', BAD_FRAMES, ids=[case[0] for case in BAD_FRAMES])
def test_bad_ring_frame(engine, name, hop, command, address):
    print(f'bad ring frame, {name}')
    answer = engine.ring_frame(frame(hop, command, address, 0))
    assert answer[12] == 2
    assert answer[0] == (hop - 5) & 0xFF
    assert read(engine, 2, 0, 41) == DEFINITION
    assert read(engine, 0, 2, 9) == CLASS_WORD
