"""Tests of the reference model, the cycle model and the committed vectors."""

import random
import re
import struct
import subprocess
import sys
from collections import Counter
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
import viu_model as vm
import viu_schedule as vs
from viu_schedule import Op, Schedule, ScheduleError

CASES = vs.ROOT / "tests" / "cases"
TRACE_NAMES = list(gen_cases.TRACES)


def run(name, esize, a, b, c=0, imm=0, kmask=None, zero=False, bits=256):
    return vm.execute(name, esize, bits, a, b, c, imm, kmask, zero)


def element(value, esize, index):
    width = vm.ESIZE_BITS[esize]
    return value >> (index * width) & vm.ones(width)


def fill(pattern, esize, bits=256):
    width = vm.ESIZE_BITS[esize]
    return vm.join([pattern] * (bits // width), width)


# Intel 64 and IA-32 Architectures Software Developer's Manual, typed-in cases

def test_paddsb_paddsw_saturate():
    # Volume 2B, PADDSB/PADDSW: results above 7FH (7FFFH) or below 80H (8000H) saturate to those limits
    assert element(run("ADDS", 0, 0x7F, 0x01), 0, 0) == 0x7F
    assert element(run("ADDS", 0, 0x80, 0xFF), 0, 0) == 0x80
    assert element(run("ADDS", 0, 0x40, 0x3F), 0, 0) == 0x7F
    assert element(run("ADDS", 1, 0x7FFF, 0x7FFF), 1, 0) == 0x7FFF
    assert element(run("ADDS", 1, 0x8000, 0x8000), 1, 0) == 0x8000
    assert element(run("ADDS", 1, 0x1234, 0xFFFF), 1, 0) == 0x1233


def test_paddusb_psubusb_saturate():
    # Volume 2B, PADDUSB/PADDUSW: above FFH (FFFFH) gives FFH (FFFFH)
    # Volume 2B, PSUBUSB/PSUBUSW: below 0 gives 00H
    assert element(run("ADDUS", 0, 0xFF, 0x01), 0, 0) == 0xFF
    assert element(run("ADDUS", 1, 0xFFF0, 0x0020), 1, 0) == 0xFFFF
    assert element(run("SUBUS", 0, 0x01, 0x02), 0, 0) == 0x00
    assert element(run("SUBUS", 1, 0x8000, 0x7FFF), 1, 0) == 0x0001


def test_psubsb_psubsw_saturate():
    # Volume 2B, PSUBSB/PSUBSW
    assert element(run("SUBS", 0, 0x80, 0x01), 0, 0) == 0x80
    assert element(run("SUBS", 0, 0x7F, 0xFF), 0, 0) == 0x7F
    assert element(run("SUBS", 1, 0x8000, 0x0001), 1, 0) == 0x8000


def test_pavgb_pavgw_round_up():
    # Volume 2B, PAVGB/PAVGW: (SRC1 + SRC2 + 1) >> 1 with the carry kept
    assert element(run("AVG", 0, 0xFF, 0xFF), 0, 0) == 0xFF
    assert element(run("AVG", 0, 0x00, 0x01), 0, 0) == 0x01
    assert element(run("AVG", 0, 0xFE, 0xFF), 0, 0) == 0xFF
    assert element(run("AVG", 1, 0xFFFF, 0x0000), 1, 0) == 0x8000


def test_pminsw_pminuw_pmaxsb_pmaxub():
    # Volume 2B, PMINSB/PMINSW/PMINSD/PMINSQ, PMINUB/PMINUW, PMAXSB/PMAXSW/PMAXSD/PMAXSQ, PMAXUB/PMAXUW
    assert element(run("MINS", 1, 0x8000, 0x7FFF), 1, 0) == 0x8000
    assert element(run("MINU", 1, 0x8000, 0x7FFF), 1, 0) == 0x7FFF
    assert element(run("MAXS", 0, 0xFF, 0x01), 0, 0) == 0x01
    assert element(run("MAXU", 0, 0xFF, 0x01), 0, 0) == 0xFF
    assert element(run("MINS", 3, 1 << 63, 1), 3, 0) == 1 << 63


def test_pcmpeq_pcmpgt_vector_form():
    # Volume 2B, PCMPEQB/PCMPEQW/PCMPEQD and PCMPGTB/PCMPGTW/PCMPGTD: FFH where true, else 00H, signed compare
    assert element(run("CMPEQ", 0, 0x00, 0x00), 0, 0) == 0xFF
    assert element(run("CMPGT", 0, 0x01, 0xFF), 0, 0) == 0xFF
    assert element(run("CMPGT", 0, 0xFF, 0x01), 0, 0) == 0x00
    assert element(run("CMPGT", 3, 0, 1 << 63), 3, 0) == vm.ones(64)


def test_pandn():
    # Volume 2B, PANDN: DEST = NOT(SRC1) AND SRC2
    assert run("ANDN", 0, 0xF0F0, 0xFF00) == 0x0F00


def test_vpternlog_index_order():
    # Volume 2C, VPTERNLOGD/VPTERNLOGQ: the table bit at index (DEST << 2) | (SRC2 << 1) | SRC3
    c, a, b = 0xAA, 0xF0, 0xCC
    assert run("TERNLOG", 0, a, b, c, imm=0x96) == a ^ b ^ c
    assert run("TERNLOG", 0, a, b, c, imm=0xE8) == (a & b) | (a & c) | (b & c)
    assert run("TERNLOG", 0, a, b, c, imm=0xCA) == 0xE4
    assert run("TERNLOG", 0, a, b, c, imm=0xF0) == c
    assert run("TERNLOG", 0, a, b, c, imm=0xCC) == a
    assert run("TERNLOG", 0, a, b, c, imm=0xAA) == b
    assert run("TERNLOG", 0, a, b, c, imm=0x00) == 0


def test_psllw_psraw_psrlq_counts():
    # Volume 2B, PSLLW/PSLLD/PSLLQ, PSRAW/PSRAD/PSRAQ, PSRLW/PSRLD/PSRLQ: a count above the element width
    # less one clears the element (logical) or fills it with the sign bit (arithmetic)
    assert element(run("SLLI", 1, 0x0001, 0, imm=15), 1, 0) == 0x8000
    assert element(run("SLLI", 1, 0x0001, 0, imm=16), 1, 0) == 0
    assert element(run("SRAI", 1, 0x8000, 0, imm=16), 1, 0) == 0xFFFF
    assert element(run("SRAI", 1, 0x4000, 0, imm=200), 1, 0) == 0
    assert element(run("SRL", 3, 1 << 63, 64), 3, 0) == 0
    assert element(run("SRL", 3, 1 << 63, 63), 3, 0) == 1
    assert element(run("SRA", 2, 0x80000000, 1 << 40), 2, 0) == 0xFFFFFFFF
    assert element(run("SLL", 2, 1, (1 << 64) | 4), 2, 0) == 16


def test_vpsllv_vpsrav_per_element():
    # Volume 2C, VPSLLVW/VPSLLVD/VPSLLVQ and VPSRAVW/VPSRAVD/VPSRAVQ
    a = vm.join([1, 0x80000000, 0x80000000, 5], 32)
    b = vm.join([31, 32, 1, 0], 32)
    assert run("SLLV", 2, a, b) & vm.ones(128) == vm.join([0x80000000, 0, 0, 5], 32)
    assert run("SRAV", 2, a, b) & vm.ones(128) == vm.join([0, 0xFFFFFFFF, 0xC0000000, 5], 32)


def test_pshufb_in_lane():
    # Volume 2B, PSHUFB: index bit 7 clears the byte, bits 3:0 pick a byte of the same 128-bit lane
    a = vm.join(list(range(32)), 8)
    b = vm.join([15, 0x80, 1, 0x1F] + [0] * 12 + [0, 15, 0x8F, 2] + [0] * 12, 8)
    result = run("SHUFB", 0, a, b)
    assert [element(result, 0, i) for i in range(4)] == [15, 0, 1, 15]
    assert [element(result, 0, i) for i in range(16, 20)] == [16, 31, 0, 18]


def test_vpcmp_predicates_and_mask():
    # Volume 2C, VPCMPB/VPCMPUB and VPCMPD/VPCMPUD: predicate 0 EQ, 1 LT, 2 LE, 3 FALSE, 4 NEQ, 5 NLT, 6 NLE,
    # 7 TRUE, ANDed with the write mask, zeros above the elements of the vector
    a = vm.join([1, 0xFFFFFFFF, 5, 7, 0, 0, 0, 0], 32)
    b = vm.join([1, 0x00000001, 4, 9, 0, 0, 0, 0], 32)
    assert run("CMPK", 2, a, b, imm=0) == 0b11110001
    assert run("CMPK", 2, a, b, imm=1) == 0b00001010
    assert run("CMPUK", 2, a, b, imm=1) == 0b00001000
    assert run("CMPK", 2, a, b, imm=6) == 0b00000100
    assert run("CMPK", 2, a, b, imm=3) == 0
    assert run("CMPK", 2, a, b, imm=7) == 0xFF
    assert run("CMPK", 2, a, b, imm=7 | 0xF8) == 0xFF
    assert run("CMPK", 2, a, b, imm=7, kmask=0xFFFF_FF0F) == 0x0F
    assert run("CMPK", 0, 0, 0, imm=0, bits=512) == vm.ones(64)


def test_evex_masking_and_upper_bits():
    # Volume 2B, PADDB/PADDW/PADDD/PADDQ, EVEX forms: merge keeps DEST, zeroing writes 0, and
    # DEST[MAXVL-1:VL] is cleared for a 256-bit op
    a = fill(0x01, 0)
    b = fill(0x02, 0)
    c = fill(0xAA, 0)
    merged = run("ADD", 0, a, b, c, kmask=0b101)
    zeroed = run("ADD", 0, a, b, c, kmask=0b101, zero=True)
    assert [element(merged, 0, i) for i in range(4)] == [0x03, 0xAA, 0x03, 0xAA]
    assert [element(zeroed, 0, i) for i in range(4)] == [0x03, 0x00, 0x03, 0x00]
    assert merged >> 256 == 0


def test_embedded_broadcast():
    # Volume 2B, PADDD/PADDQ with m32bcst and m64bcst
    assert vm.broadcast(0x12345678, 2, 512) == fill(0x12345678, 2, 512)
    assert vm.broadcast(0x1122334455667788, 3, 256) == fill(0x1122334455667788, 3)
    assert vm.broadcast(0xABCD0102, 0, 256) == fill(0xABCD0102, 2)


# Properties against plain Python arithmetic

FORMATS = {0: "b", 1: "h", 2: "i", 3: "q"}


def unpack(value, esize, bits, is_signed):
    code = FORMATS[esize] if is_signed else FORMATS[esize].upper()
    count = bits // vm.ESIZE_BITS[esize]
    return list(struct.unpack(f"<{count}{code}", value.to_bytes(bits // 8, "little")))


def pack(values, esize, bits):
    width = vm.ESIZE_BITS[esize]
    code = FORMATS[esize].upper()
    count = bits // width
    masked = [v % (1 << width) for v in values]
    return int.from_bytes(struct.pack(f"<{count}{code}", *masked), "little")


def clamp(value, low, high):
    return max(low, min(high, value))


def reference(name, esize, bits, a, b):
    width = vm.ESIZE_BITS[esize]
    low, high = -(1 << (width - 1)), (1 << (width - 1)) - 1
    signed_a, signed_b = unpack(a, esize, bits, True), unpack(b, esize, bits, True)
    unsigned_a, unsigned_b = unpack(a, esize, bits, False), unpack(b, esize, bits, False)
    top = (1 << width) - 1
    formulas = {
        "ADD": lambda: [x + y for x, y in zip(unsigned_a, unsigned_b)],
        "ADDS": lambda: [clamp(x + y, low, high) for x, y in zip(signed_a, signed_b)],
        "ADDUS": lambda: [clamp(x + y, 0, top) for x, y in zip(unsigned_a, unsigned_b)],
        "SUB": lambda: [x - y for x, y in zip(unsigned_a, unsigned_b)],
        "SUBS": lambda: [clamp(x - y, low, high) for x, y in zip(signed_a, signed_b)],
        "SUBUS": lambda: [clamp(x - y, 0, top) for x, y in zip(unsigned_a, unsigned_b)],
        "AVG": lambda: [(x + y + 1) // 2 for x, y in zip(unsigned_a, unsigned_b)],
        "MINS": lambda: [min(x, y) for x, y in zip(signed_a, signed_b)],
        "MINU": lambda: [min(x, y) for x, y in zip(unsigned_a, unsigned_b)],
        "MAXS": lambda: [max(x, y) for x, y in zip(signed_a, signed_b)],
        "MAXU": lambda: [max(x, y) for x, y in zip(unsigned_a, unsigned_b)],
        "CMPEQ": lambda: [-1 if x == y else 0 for x, y in zip(unsigned_a, unsigned_b)],
        "CMPGT": lambda: [-1 if x > y else 0 for x, y in zip(signed_a, signed_b)],
        "SLLV": lambda: [x << y if y < width else 0 for x, y in zip(unsigned_a, unsigned_b)],
        "SRLV": lambda: [x >> y if y < width else 0 for x, y in zip(unsigned_a, unsigned_b)],
        "SRAV": lambda: [x >> min(y, width - 1) for x, y in zip(signed_a, unsigned_b)],
    }
    return pack(formulas[name](), esize, bits)


def operand_values(rng, esize, bits):
    width = vm.ESIZE_BITS[esize]
    choices = [0, 1, vm.ones(width), 1 << (width - 1), (1 << (width - 1)) - 1, width - 1, width, width + 1]
    return vm.join([rng.choice(choices) if rng.random() < 0.5 else rng.getrandbits(width)
                    for _ in range(bits // width)], width)


@pytest.mark.parametrize("esize", range(4))
@pytest.mark.parametrize("bits", (256, 512))
def test_element_ops_match_python(esize, bits):
    rng = random.Random(esize * 1000 + bits)
    names = ["ADD", "ADDS", "ADDUS", "SUB", "SUBS", "SUBUS", "AVG", "MINS", "MINU", "MAXS", "MAXU",
             "CMPEQ", "CMPGT", "SLLV", "SRLV", "SRAV"]
    for _ in range(40):
        a = operand_values(rng, esize, bits)
        b = operand_values(rng, esize, bits)
        for name in names:
            assert run(name, esize, a, b, bits=bits) == reference(name, esize, bits, a, b), name


@pytest.mark.parametrize("esize", range(4))
def test_shift_by_count_matches_python(esize):
    rng = random.Random(esize)
    width = vm.ESIZE_BITS[esize]
    for count in (0, 1, width - 1, width, width + 1, 63, 64, 255, 1 << 32, 1 << 63, vm.ones(64)):
        a = rng.getrandbits(512)
        b = rng.getrandbits(512) & ~vm.ones(64) | count
        unsigned_a = unpack(a, esize, 512, False)
        signed_a = unpack(a, esize, 512, True)
        expect = {
            "SLL": [x << count if count < width else 0 for x in unsigned_a],
            "SRL": [x >> count if count < width else 0 for x in unsigned_a],
            "SRA": [x >> min(count, width - 1) for x in signed_a],
        }
        for name, values in expect.items():
            assert run(name, esize, a, b, bits=512) == pack(values, esize, 512)
        if count < 256:
            for name, values in zip(("SLLI", "SRLI", "SRAI"), expect.values()):
                assert run(name, esize, a, 0, imm=count, bits=512) == pack(values, esize, 512)


def test_logic_and_ternlog_match_python():
    rng = random.Random(7)
    for _ in range(50):
        a, b, c = (rng.getrandbits(512) for _ in range(3))
        assert run("AND", 3, a, b, bits=512) == a & b
        assert run("OR", 1, a, b, bits=512) == a | b
        assert run("XOR", 2, a, b, bits=512) == a ^ b
        assert run("ANDN", 0, a, b, bits=512) == (a ^ vm.ones(512)) & b
        table = rng.randrange(256)
        expect = 0
        for bit in range(512):
            index = (c >> bit & 1) << 2 | (a >> bit & 1) << 1 | (b >> bit & 1)
            expect |= (table >> index & 1) << bit
        assert run("TERNLOG", rng.randrange(4), a, b, c, imm=table, bits=512) == expect


def test_shuffle_matches_python():
    rng = random.Random(8)
    for _ in range(50):
        a = rng.getrandbits(512)
        b = rng.getrandbits(512)
        source = a.to_bytes(64, "little")
        index = b.to_bytes(64, "little")
        expect = bytes(0 if index[i] & 0x80 else source[(i // 16) * 16 + (index[i] & 15)] for i in range(64))
        assert run("SHUFB", rng.randrange(4), a, b, bits=512) == int.from_bytes(expect, "little")


@pytest.mark.parametrize("name", ["ADD", "MAXS", "TERNLOG", "SHUFB", "SRAI", "CMPEQ"])
def test_masking_per_element(name):
    rng = random.Random(name)
    for esize in range(4):
        width = vm.mask_width(name, esize)
        for bits in (256, 512):
            a, b, c = (rng.getrandbits(bits) for _ in range(3))
            kmask = rng.getrandbits(64)
            imm = rng.randrange(256)
            plain = run(name, esize, a, b, c, imm, bits=bits)
            for zero in (False, True):
                result = run(name, esize, a, b, c, imm, kmask, zero, bits)
                for i in range(bits // width):
                    got = result >> (i * width) & vm.ones(width)
                    if kmask >> i & 1:
                        assert got == plain >> (i * width) & vm.ones(width)
                    else:
                        assert got == (0 if zero else c >> (i * width) & vm.ones(width))


@pytest.mark.parametrize("esize", range(4))
def test_compare_mask_matches_python(esize):
    rng = random.Random(100 + esize)
    operators = [lambda x, y: x == y, lambda x, y: x < y, lambda x, y: x <= y, lambda x, y: False,
                 lambda x, y: x != y, lambda x, y: x >= y, lambda x, y: x > y, lambda x, y: True]
    for bits in (256, 512):
        for _ in range(10):
            a = operand_values(rng, esize, bits)
            b = a ^ (operand_values(rng, esize, bits) & rng.getrandbits(bits))
            kmask = rng.getrandbits(64)
            for number, operator in enumerate(operators):
                for name, is_signed in (("CMPK", True), ("CMPUK", False)):
                    pairs = zip(unpack(a, esize, bits, is_signed), unpack(b, esize, bits, is_signed))
                    bits_set = [operator(x, y) for x, y in pairs]
                    expect = sum(1 << i for i, hit in enumerate(bits_set) if hit and kmask >> i & 1)
                    assert run(name, esize, a, b, imm=number, kmask=kmask, bits=bits) == expect


# Encodings

def test_opcodes_match_package():
    text = vs.PACKAGE.read_text()
    found = {m.group(1): int(m.group(2), 16) for m in re.finditer(r"OP_(\w+)\s*=\s*6'h([0-9A-Fa-f]+)", text)}
    assert found == vm.OPCODES


def test_selects_match_package():
    text = vs.PACKAGE.read_text()
    assert re.search(r"SEL_ZERO\s*=\s*4'b0001", text)
    assert re.search(r"SEL_BCAST\s*=\s*4'b0010", text)
    assert re.search(r"SEL_CLASS_OWN\s*=\s*2'b01", text)
    assert re.search(r"SEL_CLASS_PAIR\s*=\s*2'b10", text)


def test_fwd_depth_from_package():
    assert 1 <= vs.read_fwd_depth() <= 3


def test_issue_word_layout():
    word = vs.encode_issue({"valid": 1, "opcode": 0x2C, "esize": 3, "wide": 1, "kreg": 5, "zero": 1,
                            "imm": 0xA5, "sel_a": 0x4, "sel_b": 0x2, "sel_c": 0x9, "tag": 0x7E, "kdst": 6,
                            "opa": 1, "opb": 2, "opc": 3})
    assert word >> 812 == 1
    assert word >> 806 & 0x3F == 0x2C
    assert word >> 791 & 0xFF == 0xA5
    assert word >> 768 & 7 == 6
    assert word >> 512 & vm.ones(256) == 1
    assert len(f"{word:0204x}") == vs.ISSUE_DIGITS
    fields = vs.decode_issue(word)
    assert fields["tag"] == 0x7E and fields["sel_c"] == 0x9 and fields["end"] == 0


# Cycle model

def fresh(depth=2):
    schedule = Schedule(1, depth)
    schedule.load(0, vm.ones(512))
    return schedule


def test_alu_producer_bypass_timing():
    for depth in (1, 2, 3):
        schedule = fresh(depth)
        schedule.issue([Op("ADD", 0, 2, dst=5, a=0, b=0)])
        expect = {1: 0b0100, 2: 0b0101, 3: 0b0110}
        for distance in (1, 2, 3, 4):
            own = schedule.select(5, 2, 0)
            pair = schedule.select(5, 3, 0)
            other = schedule.select(5, 4, 0)
            if distance == 4:
                assert own[0] == vs.SEL_RF and other[0] == vs.SEL_RF
            elif distance <= depth:
                assert own[0] == expect[distance]
                assert pair[0] == expect[distance] ^ 0b1100
                assert other is None
            else:
                assert own is None and pair is None
            schedule.issue()


def test_shifter_producer_bypass_timing():
    schedule = fresh(3)
    schedule.issue([Op("SLLI", 0, 0, dst=5, a=0, imm=1)])
    seen = []
    for _ in range(5):
        found = schedule.select(5, 1, 0)
        seen.append(None if found is None else vs.sel_name(found[0]))
        schedule.issue()
    assert seen == [None, "pair R2", "pair R3", None, "rf"]


def test_upper_half_of_256_bit_producer_selects_zero():
    schedule = fresh()
    schedule.issue([Op("ADD", 0, 1, dst=5, a=0, b=0)])
    schedule.issue([Op("XOR", 0, 0, True, dst=6, a=5, b=0)])
    fields = [vs.decode_issue(w) for w in schedule.steps[-1][:2]]
    assert fields[0]["sel_a"] == 0b1000
    assert fields[1]["sel_a"] == vs.SEL_ZERO
    assert schedule.regs[6] >> 256 == vm.ones(256)


def test_broadcast_drive():
    schedule = fresh()
    schedule.issue([Op("ADD", 2, 2, True, dst=5, a=0, bcast=0x12345678)])
    low, high = (vs.decode_issue(w) for w in schedule.steps[-1][2:4])
    assert low["sel_b"] == high["sel_b"] == vs.SEL_BCAST
    assert low["opb"] & vm.ones(32) == 0x12345678
    assert schedule.regs[5] == vm.join([0x12345677] * 16, 32)


def test_collision_is_refused_unless_allowed():
    schedule = fresh()
    schedule.issue([Op("SLLI", 0, 3, dst=5, a=0)])
    with pytest.raises(ScheduleError):
        schedule.issue([Op("ADD", 0, 3, dst=6, a=0, b=0)])


def test_freeze_count():
    schedule = fresh()
    schedule.allow_collisions = True
    schedule.issue([Op("SLLI", 0, 0, dst=5, a=0), Op("SLLI", 0, 1, dst=6, a=0)])
    schedule.issue([Op("ADD", 0, 0, dst=7, a=0, b=0), Op("ADD", 0, 1, dst=8, a=0, b=0), Op("SRLI", 0, 2, dst=9, a=0)])
    schedule.issue([Op("CMPK", 0, 2, a=0, b=0, kdst=1)])
    assert sorted(schedule.freeze_due) == [4, 5]
    due = [(r[2], r[1]) for r in sorted(schedule.results)]
    assert due.index((0, 0)) < due.index((0, 1))


def test_mask_read_bypass_and_double_write():
    schedule = fresh()
    schedule.load(1, 0)
    schedule.issue([Op("CMPK", 0, 0, True, a=0, b=0, imm=7, kdst=3),
             Op("CMPK", 0, 2, False, a=0, b=0, imm=3, kdst=3)])
    schedule.issue([Op("OR", 0, 4, True, dst=10, a=0, b=1, kreg=3, zero=True)])
    schedule.issue([Op("OR", 0, 4, True, dst=11, a=0, b=1, kreg=3, zero=True)])
    schedule.issue()
    assert schedule.regs[10] == 0
    assert schedule.regs[11] == 0
    assert schedule.counters()["MASK_WRITE"] == 1 and schedule.counters()["MASK_ERROR"] == 1

    schedule = fresh()
    schedule.load(1, 0)
    schedule.issue([Op("CMPK", 0, 2, False, a=0, b=0, imm=7, kdst=3),
             Op("CMPK", 0, 0, True, a=0, b=0, imm=3, kdst=3)])
    schedule.issue([Op("OR", 0, 4, True, dst=10, a=0, b=1, kreg=3, zero=True)])
    schedule.issue([Op("OR", 0, 4, True, dst=11, a=0, b=1, kreg=3, zero=True)])
    assert schedule.regs[10] == 0
    assert schedule.regs[11] == vm.ones(256)

    schedule = fresh()
    schedule.load(1, 0)
    schedule.issue([Op("CMPK", 0, 0, False, a=0, b=0, imm=7, kdst=3)])
    schedule.issue([Op("OR", 0, 4, True, dst=10, a=0, b=1, kreg=3, zero=True)])
    schedule.issue([Op("OR", 0, 4, True, dst=11, a=0, b=1, kreg=3, zero=True)])
    assert schedule.regs[10] == 0
    assert schedule.regs[11] == vm.ones(256)


COVERED = {
    # depth: (ALU distances, shifter distances) from 1 to 6 that have a source
    1: ({1, 4, 5, 6}, {5, 6}),
    2: ({1, 2, 4, 5, 6}, {2, 5, 6}),
    3: ({1, 2, 3, 4, 5, 6}, {2, 3, 5, 6}),
}


@pytest.mark.parametrize("depth", (1, 2, 3))
def test_covered_distances(depth):
    for shifter, expected in zip((False, True), COVERED[depth]):
        found = {d for d in range(1, 7) if vs.covered(shifter, d, depth) is not None}
        assert found == expected
        assert all(vs.covered(shifter, d, depth) == 0 for d in expected if d >= 4)


def test_register_file_has_no_write_through():
    schedule = fresh(3)
    old = schedule.regs[5]
    schedule.issue([Op("ADD", 0, 0, dst=5, a=0, b=0), Op("SLLI", 0, 2, dst=6, a=0, imm=1)])
    new_alu = schedule.regs[5]
    old_shift = schedule.file_value(6)
    seen = []
    for _ in range(5):
        seen.append((schedule.file_value(5) == new_alu, schedule.file_value(6) == schedule.regs[6]))
        schedule.issue()
    assert old != new_alu and old_shift != schedule.regs[6]
    # steps 1 to 5 after the producers: the ALU result is readable from step 4, the shifter's from step 5
    assert seen == [(False, False), (False, False), (False, False), (True, False), (True, True)]


@pytest.mark.parametrize("depth", (1, 2, 3))
def test_uncovered_distance_is_refused(depth):
    for shifter, name in ((False, "ADD"), (True, "SLLI")):
        for distance in range(1, 7):
            if distance in COVERED[depth][shifter]:
                continue
            for consumer_pipe in (0, 1, 2):
                schedule = fresh(depth)
                schedule.issue([Op(name, 0, 0, dst=5, a=0, b=0, imm=1)])
                for _ in range(distance - 1):
                    schedule.issue()
                with pytest.raises(ScheduleError, match="cannot read zmm5"):
                    schedule.issue([Op("XOR", 0, consumer_pipe, dst=7, a=5, b=0)])


def test_stale_read_returns_the_old_value():
    schedule = fresh(3)
    old = schedule.file_value(5)
    schedule.issue([Op("SLLI", 0, 0, dst=5, a=0, imm=1)])
    for _ in range(3):
        schedule.issue()
    schedule.stale_file_reads = True
    schedule.issue([Op("OR", 0, 1, dst=7, a=5, b=5)])
    assert schedule.regs[7] == old & vm.ones(256)
    assert schedule.stale_reads == [(4, 1, "a", 5, 4, "shifter"), (4, 1, "b", 5, 4, "shifter")]


def test_port_model_reads_the_register_file_by_number():
    schedule = fresh(3)
    schedule.issue([Op("OR", 3, 0, True, dst=5, a=5, b=5)])
    schedule.file_operands = True
    for _ in range(3):
        schedule.issue()
    schedule.issue([Op("ADD", 0, 2, dst=6, a=5, b=5), Op("SUB", 1, 4, True, dst=7, a=5, b=5)])
    words = schedule.issue_words()
    driven = vs.decode_issue(words[4 * vs.PIPES + 5])
    assert driven["file"] == 1 and driven["opa"] == 1 << 5 | 5
    assert vs.PortModel(3).run(words)["results"] == schedule.expect_words()

    # the same reads one step after the OR, before its result reaches the register file
    early = words[:vs.PIPES] + words[4 * vs.PIPES:]
    with pytest.raises(ScheduleError, match="which no result wrote"):
        vs.PortModel(3).run(early)


def test_no_load_once_only_results_write_the_register_file():
    schedule = fresh(3)
    schedule.file_operands = True
    with pytest.raises(ScheduleError):
        schedule.load(4, 1)


@pytest.mark.parametrize("depth", (1, 2))
def test_distance_trace_at_other_depths(depth):
    schedule, _, issue, expect = gen_cases.build("distance", depth)
    assert len(schedule.freeze_due) == 1
    assert len(schedule.stale_reads) == 6


def test_port_model_flags_an_empty_stage():
    schedule = fresh()
    schedule.issue([Op("SLLI", 0, 0, dst=5, a=0)])
    schedule.issue()
    words = schedule.issue_words()
    fields = vs.decode_issue(words[0])
    words[6] = vs.encode_issue({**fields, "sel_a": 0b0100, "opcode": 0x00, "tag": 1})
    with pytest.raises(ScheduleError):
        vs.PortModel(2).run(words)


# Committed vectors

def load_trace(name):
    issue = vs.read_hex(CASES / f"{name}.issue.hex")
    expect = vs.read_hex(CASES / f"{name}.expect.hex")
    info = (CASES / f"{name}.info.txt").read_text()
    return issue, expect, info


def stated(info, key):
    match = re.search(rf"^{key} (\d+)", info, re.M)
    assert match, key
    return int(match.group(1))


def steps_of(issue):
    steps = []
    for index in range(0, len(issue), vs.PIPES):
        group = [vs.decode_issue(w) for w in issue[index:index + vs.PIPES]]
        if group[0]["end"]:
            break
        steps.append(group)
    return steps


@pytest.mark.parametrize("name", TRACE_NAMES)
def test_trace_files(name):
    for suffix in ("issue.hex", "expect.hex", "info.txt"):
        first = (CASES / f"{name}.{suffix}").read_text().splitlines()[0]
        assert "Generated by model/gen_cases.py" in first
    for suffix, digits in (("issue.hex", vs.ISSUE_DIGITS), ("expect.hex", vs.EXPECT_DIGITS)):
        lines = (CASES / f"{name}.{suffix}").read_text().splitlines()[1:]
        assert all(len(line) == digits for line in lines)
    issue, expect, info = load_trace(name)
    assert len(issue) % vs.PIPES == 0
    assert all(w >> vs.END_BIT for w in issue[-vs.PIPES:])
    assert not any(w >> vs.END_BIT for w in issue[:-vs.PIPES])
    assert all(w >> 813 & 1 == 0 for w in issue)
    assert any(w >> 814 & 1 for w in issue) == (name == "distance")
    assert expect[-1] >> 268 == 0xF
    assert not any(w >> 268 == 0xF for w in expect[:-1])
    assert all(w >> 264 & 0xF == 0 for w in expect)
    assert stated(info, "FWD_DEPTH") == vs.read_fwd_depth()
    assert stated(info, "steps") == len(steps_of(issue)) <= 1500


def test_total_steps():
    total = sum(len(steps_of(load_trace(name)[0])) for name in TRACE_NAMES)
    assert total <= 6000


@pytest.mark.parametrize("name", TRACE_NAMES)
def test_port_model_reproduces_expect(name):
    issue, expect, info = load_trace(name)
    emulated = vs.PortModel(vs.read_fwd_depth()).run(issue)
    assert emulated["results"] == expect[:-1]
    assert emulated["freeze_cycles"] == stated(info, "expected freeze cycles")


@pytest.mark.parametrize("name", TRACE_NAMES)
def test_wide_ops_are_paired(name):
    for group in steps_of(load_trace(name)[0]):
        for pair in (0, 2, 4):
            low, high = group[pair], group[pair + 1]
            if low["valid"] and low["wide"] or high["valid"] and high["wide"]:
                assert low["valid"] and high["valid"] and low["wide"] and high["wide"]
                for field in ("opcode", "esize", "kreg", "zero", "imm", "kdst"):
                    assert low[field] == high[field]


def test_workload_mix():
    issue, expect, info = load_trace("workload")
    steps = steps_of(issue)
    assert all(fields["valid"] for group in steps for fields in group)
    assert stated(info, "expected freeze cycles") == 0
    ops = Counter()
    for group in steps:
        for pipe, fields in enumerate(group):
            if fields["wide"] and pipe % 2:
                continue
            ops["all"] += 1
            ops["shift"] += vm.is_shifter(fields["opcode"])
            ops["wide"] += fields["wide"]
            ops["masked"] += fields["kreg"] != 0
            ops["bcast"] += fields["sel_b"] == vs.SEL_BCAST
            ops["bypass"] += any(fields[select] >> 2 in (1, 2) for select in ("sel_a", "sel_b", "sel_c"))
    share = {key: value / ops["all"] for key, value in ops.items()}
    assert 0.17 <= share["shift"] <= 0.25
    assert 0.22 <= share["wide"] <= 0.28
    assert 0.22 <= share["masked"] <= 0.28
    assert 0.08 <= share["bcast"] <= 0.12
    assert share["bypass"] > 0.5


def test_alu_all_coverage():
    seen = set()
    for group in steps_of(load_trace("alu_all")[0]):
        for fields in group:
            if fields["valid"]:
                masking = "none" if not fields["kreg"] else "zero" if fields["zero"] else "merge"
                seen.add((fields["opcode"], fields["esize"], fields["wide"], masking, fields["sel_b"] == vs.SEL_BCAST))
    for name in vm.ALU_OPS:
        for esize in range(4):
            for wide in (0, 1):
                for masking in ("none", "merge", "zero"):
                    for bcast in (False, True):
                        assert (vm.OPCODES[name], esize, wide, masking, bcast) in seen


def test_shift_all_coverage():
    steps = steps_of(load_trace("shift_all")[0])
    seen = set()
    forwarded = set()
    for group in steps:
        for pipe, fields in enumerate(group):
            if not fields["valid"] or not vm.is_shifter(fields["opcode"]):
                continue
            seen.add((fields["opcode"], fields["esize"], fields["wide"]))
            name = vm.NAMES[fields["opcode"]]
            if name in vm.COUNT_SHIFTS and fields["sel_b"] >> 2 in (1, 2) and fields["sel_b"] & 3 == 0:
                if not (fields["wide"] and pipe % 2):
                    forwarded.add((fields["opcode"], fields["esize"], fields["wide"], fields["sel_b"] >> 2))
    for name in vm.SHIFT_OPS:
        for esize in range(4):
            for wide in (0, 1):
                assert (vm.OPCODES[name], esize, wide) in seen
    for name in vm.COUNT_SHIFTS:
        for esize in range(4):
            for wide in (0, 1):
                for route in (1, 2):
                    assert (vm.OPCODES[name], esize, wide, route) in forwarded


def test_shift_all_high_counts():
    seen = set()
    for group in steps_of(load_trace("shift_all")[0]):
        for pipe, fields in enumerate(group):
            if not fields["valid"] or fields["kreg"] or fields["sel_b"] != vs.SEL_RF:
                continue
            if vm.NAMES[fields["opcode"]] not in vm.VARIABLE_SHIFTS:
                continue
            width = vm.ESIZE_BITS[fields["esize"]]
            per_tile = 128 // width
            for index, count in enumerate(vm.split(fields["opb"], width, 256 // width)):
                if count >> 5 and count & (count - 1) == 0:
                    lane, position = divmod(index, per_tile)
                    seen.add((pipe, lane, fields["wide"], fields["esize"], position, count.bit_length() - 1))
    for pipe in range(vs.PIPES):
        for lane in (0, 1):
            for wide in (0, 1):
                for esize in range(4):
                    width = vm.ESIZE_BITS[esize]
                    for position in range(128 // width):
                        for bit in range(5, width):
                            assert (pipe, lane, wide, esize, position, bit) in seen


def test_bypass_coverage():
    depth = vs.read_fwd_depth()
    seen = set()
    for group in steps_of(load_trace("bypass")[0]):
        for pipe, fields in enumerate(group):
            if fields["valid"]:
                for operand in "abc":
                    seen.add((pipe, operand, fields[f"sel_{operand}"]))
    for pipe in range(vs.PIPES):
        for operand in "abc":
            for stage in range(depth):
                assert (pipe, operand, vs.SEL_OWN | stage) in seen
                assert (pipe, operand, vs.SEL_PAIR | stage) in seen
        if pipe % 2:
            assert (pipe, "a", vs.SEL_ZERO) in seen
    assert any(fields["valid"] and fields["sel_b"] == vs.SEL_BCAST and fields["sel_a"] >> 2 in (1, 2)
               for group in steps_of(load_trace("bypass")[0]) for fields in group)


def test_distance_coverage():
    depth = vs.read_fwd_depth()
    issue, expect, info = load_trace("distance")
    seen = set()
    for group in steps_of(issue):
        for pipe, fields in enumerate(group):
            if fields["valid"]:
                for operand in "abc":
                    seen.add((pipe, operand, fields[f"sel_{operand}"]))
    for pipe in range(vs.PIPES):
        for operand in "abc":
            assert (pipe, operand, vs.SEL_RF) in seen
            for stage in range(depth):
                assert (pipe, operand, vs.SEL_OWN | stage) in seen
                assert (pipe, operand, vs.SEL_PAIR | stage) in seen
    assert stated(info, "expected freeze cycles") == 1
    assert info.count("producer, distance") == 6


def test_mask_coverage():
    seen = set()
    for group in steps_of(load_trace("mask")[0]):
        for fields in group:
            if fields["valid"] and vm.NAMES[fields["opcode"]] in vm.MASK_COMPARES:
                seen.add((fields["opcode"], fields["esize"], fields["wide"], fields["imm"] & 7))
    for name in vm.MASK_COMPARES:
        for esize in range(4):
            for wide in (0, 1):
                for number in range(8):
                    assert (vm.OPCODES[name], esize, wide, number) in seen


def test_collide_freezes():
    issue, expect, info = load_trace("collide")
    assert stated(info, "expected freeze cycles") >= 10
    assert re.search(r"consecutive cycles, 2 freeze cycles", info)


def test_generator_check_mode():
    script = Path(__file__).resolve().parent / "gen_cases.py"
    result = subprocess.run([sys.executable, str(script), "--check"], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
