"""Reference semantics of the cluster's opcodes on 256- and 512-bit operands held as Python ints."""

ESIZE_BITS = (8, 16, 32, 64)

OPCODES = {
    "ADD": 0x00,
    "ADDS": 0x01,
    "ADDUS": 0x02,
    "SUB": 0x03,
    "SUBS": 0x04,
    "SUBUS": 0x05,
    "AVG": 0x06,
    "MINS": 0x07,
    "MINU": 0x08,
    "MAXS": 0x09,
    "MAXU": 0x0A,
    "CMPEQ": 0x0B,
    "CMPGT": 0x0C,
    "CMPK": 0x0D,
    "CMPUK": 0x0E,
    "AND": 0x10,
    "ANDN": 0x11,
    "OR": 0x12,
    "XOR": 0x13,
    "TERNLOG": 0x14,
    "SLLI": 0x20,
    "SRLI": 0x21,
    "SRAI": 0x22,
    "SLL": 0x24,
    "SRL": 0x25,
    "SRA": 0x26,
    "SLLV": 0x28,
    "SRLV": 0x29,
    "SRAV": 0x2A,
    "SHUFB": 0x2C,
}
NAMES = {code: name for name, code in OPCODES.items()}

ALU_OPS = [name for name, code in OPCODES.items() if not code & 0x20]
SHIFT_OPS = [name for name, code in OPCODES.items() if code & 0x20]
MASK_COMPARES = ("CMPK", "CMPUK")
IMMEDIATE_SHIFTS = ("SLLI", "SRLI", "SRAI")
COUNT_SHIFTS = ("SLL", "SRL", "SRA")
VARIABLE_SHIFTS = ("SLLV", "SRLV", "SRAV")

PREDICATES = ("EQ", "LT", "LE", "FALSE", "NE", "NLT", "NLE", "TRUE")


def is_shifter(opcode):
    return bool(opcode & 0x20)


def ones(bits):
    return (1 << bits) - 1


def split(value, width, count):
    mask = ones(width)
    return [(value >> (i * width)) & mask for i in range(count)]


def join(elements, width):
    value = 0
    for i, element in enumerate(elements):
        value |= element << (i * width)
    return value


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


def saturate_signed(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high) & ones(width)


def broadcast(element, esize, bits):
    """Replicate a 32-bit element (64-bit for esize 3) across the operand."""
    width = 64 if esize == 3 else 32
    return join([element & ones(width)] * (bits // width), width)


def reduce_count(value):
    """Register and immediate shift counts are cut to 7 bits, 64 standing for any count of 64 or more."""
    return min(value, 64)


def shift_element(kind, value, count, width):
    if kind == "L":
        return (value << count) & ones(width) if count < width else 0
    if kind == "R":
        return value >> count if count < width else 0
    return (signed(value, width) >> min(count, width - 1)) & ones(width)


def _arith(name, a, b, width):
    signed_a = signed(a, width)
    signed_b = signed(b, width)
    mask = ones(width)

    if name == "ADD":
        return (a + b) & mask
    if name == "ADDS":
        return saturate_signed(signed_a + signed_b, width)
    if name == "ADDUS":
        return min(a + b, mask)
    if name == "SUB":
        return (a - b) & mask
    if name == "SUBS":
        return saturate_signed(signed_a - signed_b, width)
    if name == "SUBUS":
        return max(a - b, 0)
    if name == "AVG":
        return (a + b + 1) >> 1
    if name == "MINS":
        return a if signed_a <= signed_b else b
    if name == "MINU":
        return min(a, b)
    if name == "MAXS":
        return a if signed_a >= signed_b else b
    if name == "MAXU":
        return max(a, b)
    if name == "CMPEQ":
        return mask if a == b else 0
    if name == "CMPGT":
        return mask if signed_a > signed_b else 0
    raise ValueError(name)


def predicate(number, a, b):
    number &= 7
    return (
        a == b,
        a < b,
        a <= b,
        False,
        a != b,
        a >= b,
        a > b,
        True,
    )[number]


def ternlog(table, a, b, c, bits):
    result = 0
    full = ones(bits)
    for index in range(8):
        if not table >> index & 1:
            continue
        term = full
        term &= c if index & 4 else ~c
        term &= a if index & 2 else ~a
        term &= b if index & 1 else ~b
        result |= term
    return result & full


def shuffle_bytes(a, b, bits):
    out = []
    for lane in range(bits // 128):
        source = split(a >> (128 * lane), 8, 16)
        index = split(b >> (128 * lane), 8, 16)
        out += [0 if i & 0x80 else source[i & 15] for i in index]
    return join(out, 8)


def vector_result(name, esize, bits, a, b, c, imm):
    """Unmasked result of a vector-writing opcode."""
    width = ESIZE_BITS[esize]
    count = bits // width
    full = ones(bits)

    # bitwise group
    if name == "AND":
        return a & b
    if name == "ANDN":
        return ~a & b & full
    if name == "OR":
        return a | b
    if name == "XOR":
        return a ^ b
    if name == "TERNLOG":
        return ternlog(imm, a, b, c, bits)
    if name == "SHUFB":
        return shuffle_bytes(a, b, bits)

    a_elements = split(a, width, count)
    b_elements = split(b, width, count)

    # shifts
    kind = {"SLLI": "L", "SRLI": "R", "SRAI": "A", "SLL": "L", "SRL": "R", "SRA": "A",
            "SLLV": "L", "SRLV": "R", "SRAV": "A"}.get(name)
    if name in IMMEDIATE_SHIFTS:
        shift = reduce_count(imm & 0xFF)
        return join([shift_element(kind, x, shift, width) for x in a_elements], width)
    if name in COUNT_SHIFTS:
        shift = reduce_count(b & ones(64))
        return join([shift_element(kind, x, shift, width) for x in a_elements], width)
    if name in VARIABLE_SHIFTS:
        return join([shift_element(kind, x, y, width) for x, y in zip(a_elements, b_elements)], width)

    return join([_arith(name, x, y, width) for x, y in zip(a_elements, b_elements)], width)


def compare_mask(name, esize, bits, a, b, imm, kmask=None):
    """Mask-form compare: one bit per element, ANDed with the write mask, zeros above the op's elements."""
    width = ESIZE_BITS[esize]
    count = bits // width
    result = 0
    for i, (x, y) in enumerate(zip(split(a, width, count), split(b, width, count))):
        if name == "CMPK":
            x = signed(x, width)
            y = signed(y, width)
        if predicate(imm, x, y) and (kmask is None or kmask >> i & 1):
            result |= 1 << i
    return result


def mask_width(name, esize):
    return 8 if name == "SHUFB" else ESIZE_BITS[esize]


def merge(result, old, kmask, zero, width, bits):
    """Write-mask merge or zeroing per element; kmask None means no masking."""
    if kmask is None:
        return result
    out = 0
    for i in range(bits // width):
        shift = i * width
        if kmask >> i & 1:
            element = result >> shift
        elif zero:
            element = 0
        else:
            element = old >> shift
        out |= (element & ones(width)) << shift
    return out


def execute(name, esize, bits, a, b, c, imm=0, kmask=None, zero=False):
    """Result of one op: the vector result, or the written mask for CMPK and CMPUK.

    kmask is the value of the write mask register, or None when kreg is 0.
    """
    if name in MASK_COMPARES:
        return compare_mask(name, esize, bits, a, b, imm, kmask)
    result = vector_result(name, esize, bits, a, b, c, imm)
    return merge(result, c, kmask, zero, mask_width(name, esize), bits)
