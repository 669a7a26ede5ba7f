"""Cycle model of the cluster at its ports: steering, bypass selects, operand drive, mask registers, results."""

import random
import re
from collections import Counter
from dataclasses import dataclass
from pathlib import Path

import viu_model as vm

ROOT = Path(__file__).resolve().parents[1]
PACKAGE = ROOT / "rtl" / "viu_pkg.sv"

PIPES = 6
REGISTERS = 32

SEL_RF = 0b0000
SEL_ZERO = 0b0001
SEL_BCAST = 0b0010
SEL_OWN = 0b0100
SEL_PAIR = 0b1000

ISSUE_DIGITS = 204
EXPECT_DIGITS = 68


def read_fwd_depth(path=PACKAGE):
    match = re.search(r"localparam\s+int\s+FWD_DEPTH\s*=\s*(\d+)\s*;", Path(path).read_text())
    if not match:
        raise RuntimeError(f"FWD_DEPTH not found in {path}")
    depth = int(match.group(1))
    if not 1 <= depth <= 3:
        raise RuntimeError(f"FWD_DEPTH = {depth} is outside 1 to 3")
    return depth


def covered(shifter, distance, fwd_depth):
    """Source of a producer's result for a consumer accepted distance unfrozen cycles later.

    0 is the register file, 1 to 3 a result stage and None no source. The register file returns a
    result only to ops presented after the cycle in which it is on the result pins.
    """
    if shifter:
        if distance >= 5:
            return 0
        if distance in (2, 3) and distance <= fwd_depth:
            return distance
        return None
    if distance >= 4:
        return 0
    if 1 <= distance <= fwd_depth:
        return distance
    return None


def sel_name(sel):
    if sel >> 2 == 0b01:
        return f"own R{(sel & 3) + 1}"
    if sel >> 2 == 0b10:
        return f"pair R{(sel & 3) + 1}"
    return {SEL_RF: "rf", SEL_BCAST: "bcast"}.get(sel, "zero")


# Vector file format

ISSUE_FIELDS = (
    # name, lsb, width
    ("file", 814, 1),
    ("valid", 812, 1),
    ("opcode", 806, 6),
    ("esize", 804, 2),
    ("wide", 803, 1),
    ("kreg", 800, 3),
    ("zero", 799, 1),
    ("imm", 791, 8),
    ("sel_a", 787, 4),
    ("sel_b", 783, 4),
    ("sel_c", 779, 4),
    ("tag", 771, 8),
    ("kdst", 768, 3),
    ("opa", 512, 256),
    ("opb", 256, 256),
    ("opc", 0, 256),
)
END_BIT = 815


def encode_issue(fields):
    word = 0
    for name, lsb, width in ISSUE_FIELDS:
        value = int(fields.get(name, 0))
        if value >> width:
            raise ValueError(f"{name} = {value:#x} does not fit {width} bits")
        word |= value << lsb
    return word


def decode_issue(word):
    fields = {name: (word >> lsb) & vm.ones(width) for name, lsb, width in ISSUE_FIELDS}
    fields["end"] = word >> END_BIT & 1
    return fields


def encode_expect(pipe, tag, value):
    return pipe << 268 | tag << 256 | value


def decode_expect(word):
    return word >> 268 & 0xF, word >> 256 & 0xFF, word & vm.ones(256)


def read_hex(path):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    return words


# Scheduler side

@dataclass
class Op:
    name: str
    esize: int = 0
    pipe: int = 0
    wide: bool = False
    dst: int = 0
    a: int = 0
    b: int = 0
    bcast: int = None
    kreg: int = 0
    zero: bool = False
    imm: int = 0
    kdst: int = 0

    @property
    def opcode(self):
        return vm.OPCODES[self.name]

    @property
    def shifter(self):
        return vm.is_shifter(self.opcode)

    @property
    def pipes(self):
        return (self.pipe, self.pipe + 1) if self.wide else (self.pipe,)

    @property
    def bits(self):
        return 512 if self.wide else 256

    @property
    def compare(self):
        return self.name in vm.MASK_COMPARES

    @property
    def uses_b(self):
        return self.name not in vm.IMMEDIATE_SHIFTS

    @property
    def uses_c(self):
        return not self.compare and (self.kreg != 0 or self.name == "TERNLOG")


@dataclass
class Writer:
    step: int
    shifter: bool
    pipe: int
    wide: bool


class ScheduleError(Exception):
    pass


class Schedule:
    """Builds a trace step by step and checks that every operand it asks for can be delivered."""

    def __init__(self, seed, fwd_depth=None):
        self.rng = random.Random(seed)
        self.fwd_depth = read_fwd_depth() if fwd_depth is None else fwd_depth
        self.regs = [self.rng.getrandbits(512) for _ in range(REGISTERS)]
        self.file = [[(-100, value)] for value in self.regs]
        self.file_operands = False
        self.stale_file_reads = False
        self.stale_reads = []
        self.writers = [None] * REGISTERS
        self.last_write = [-100] * REGISTERS
        self.kregs = [0] * 8
        self.kpending = []
        self.kwrite_step = [None] * 8
        self.step = 0
        self.steps = []
        self.results = []
        self.previous = [None] * PIPES
        self.freeze_due = set()
        self.collisions = []
        self.counter = 0
        self.allow_collisions = False
        self.stats = Counter()
        self.selects = Counter()
        self.mask_log = []
        self.notes = []

    # operand availability

    def stage(self, writer):
        """Result stage that a consumer accepted now reads, 0 for the register file, None if unreachable."""
        return covered(writer.shifter, self.step - writer.step, self.fwd_depth)

    def file_value(self, reg):
        """What the register file returns for reg to an op presented now."""
        visible = [entry for entry in self.file[reg] if entry[0] <= self.step]
        return max(visible, key=lambda entry: entry[0])[1]

    def select(self, reg, pipe, half):
        """Select code and value for bits 256*half+255 : 256*half of reg on pipe, or None."""
        value = self.regs[reg] >> (256 * half) & vm.ones(256)
        writer = self.writers[reg]
        if writer is None:
            return SEL_RF, value
        stage = self.stage(writer)
        if stage == 0:
            return SEL_RF, value
        if half == 1 and not writer.wide:
            return SEL_ZERO, 0
        if stage is None:
            return None
        source = writer.pipe + (half if writer.wide else 0)
        if source == pipe:
            return SEL_OWN | (stage - 1), value
        if source == pipe ^ 1:
            return SEL_PAIR | (stage - 1), value
        return None

    def readable(self, reg, pipe, wide):
        pipes = (pipe, pipe + 1) if wide else (pipe,)
        return all(self.select(reg, p, h) is not None for h, p in enumerate(pipes))

    def bypassed(self, reg, pipe, wide):
        """True if reg reaches the op through a result stage."""
        found = self.select(reg, pipe, 0)
        return found is not None and found[0] >> 2 in (1, 2)

    def in_flight(self, reg):
        writer = self.writers[reg]
        return writer is not None and self.stage(writer) != 0

    def dst_allowed(self, reg, shifter):
        """A younger ALU op must not write a register in the cycle in which an older shifter op writes it."""
        writer = self.writers[reg]
        return writer is None or shifter or not (writer.shifter and writer.step == self.step - 1)

    def kready(self, k):
        """False while a compare of the previous step is about to write k, which a read in this step misses."""
        return k == 0 or self.kwrite_step[k] != self.step - 1

    def load(self, reg, value):
        """Write a register from outside the cluster (a load), visible to ops from this step on."""
        if self.in_flight(reg):
            raise ScheduleError(f"step {self.step}: load of zmm{reg} while a result is in flight")
        if self.file_operands:
            raise ScheduleError(f"step {self.step}: load of zmm{reg}, but only results write the register file now")
        self.regs[reg] = value & vm.ones(512)
        self.file[reg].append((self.step, self.regs[reg]))

    def junk(self):
        return self.rng.getrandbits(256)

    # issue

    def _operand(self, op, reg, operand):
        halves = []
        for half, pipe in enumerate(op.pipes):
            found = self.select(reg, pipe, half)
            if self.stale_file_reads and self.in_flight(reg) and not (half == 1 and found == (SEL_ZERO, 0)):
                found = self._stale(reg, operand, pipe, half)
            if found is None:
                raise ScheduleError(f"step {self.step}: {op.name} on pipe {pipe} cannot read zmm{reg} ({operand})")
            sel, value = found
            self.selects[(pipe, operand, sel)] += 1
            if sel != SEL_RF:
                driven = self.junk()
            elif self.file_operands:
                driven = half << 5 | reg
            else:
                driven = value
            halves.append((sel, driven, value))
        return halves

    def _stale(self, reg, operand, pipe, half):
        """Register file read before the result reaches it, which returns the value from before the producer."""
        writer = self.writers[reg]
        if self.step in self.freeze_due:
            raise ScheduleError(f"step {self.step}: register file read at a distance with no source in a step "
                                "presented through a frozen cycle")
        self.stale_reads.append((self.step, pipe, operand, reg, self.step - writer.step,
                                 "shifter" if writer.shifter else "ALU"))
        return SEL_RF, self.file_value(reg) >> (256 * half) & vm.ones(256)

    def _unused(self, op):
        # With operands read from the register file by number, an unused operand reads nothing at all.
        if self.file_operands:
            return [(SEL_ZERO, self.junk(), 0) for _ in op.pipes]
        return [(SEL_RF, self.junk(), 0) for _ in op.pipes]

    def issue(self, ops=()):
        ops = list(ops)
        step = self.step

        # mask writes that a consumer in this step sees
        standing = {}
        for visible, writer, k, value in sorted(e for e in self.kpending if e[0] <= step):
            standing[k] = value
        for k, value in standing.items():
            self.kregs[k] = value
        self.kpending = [e for e in self.kpending if e[0] > step]

        # structural checks
        used = set()
        dsts = set()
        for op in ops:
            if op.wide and op.pipe % 2:
                raise ScheduleError(f"step {step}: 512-bit op on odd pipe {op.pipe}")
            for pipe in op.pipes:
                if pipe in used:
                    raise ScheduleError(f"step {step}: pipe {pipe} used twice")
                used.add(pipe)
            if not op.compare:
                if op.dst in dsts:
                    raise ScheduleError(f"step {step}: zmm{op.dst} written twice")
                dsts.add(op.dst)
                if not self.dst_allowed(op.dst, op.shifter):
                    raise ScheduleError(f"step {step}: zmm{op.dst} written out of order")
            if op.kreg and not self.kready(op.kreg):
                self.notes.append(f"step {step}: {op.name} on pipe {op.pipe} reads k{op.kreg} before the "
                                  f"compare of step {self.kwrite_step[op.kreg]} reaches it, so it sees the old value")

        # operands and results, all reads before any write of this step
        words = [{} for _ in range(PIPES)]
        updates = []
        current = [None] * PIPES
        for op in ops:
            bits = op.bits
            a_halves = self._operand(op, op.a, "a")

            if op.bcast is not None:
                width = 64 if op.esize == 3 else 32
                element = op.bcast & vm.ones(width)
                b_halves = []
                for half in range(len(op.pipes)):
                    driven = self.junk()
                    if half == 0:
                        driven = driven & ~vm.ones(width) | element
                    b_halves.append((SEL_BCAST, driven, 0))
                    self.selects[(op.pipes[half], "b", SEL_BCAST)] += 1
                b_value = vm.broadcast(element, op.esize, bits)
            elif op.uses_b:
                b_halves = self._operand(op, op.b, "b")
                b_value = vm.join([h[2] for h in b_halves], 256)
            else:
                b_halves = self._unused(op)
                b_value = 0

            c_halves = self._operand(op, op.dst, "c") if op.uses_c else self._unused(op)

            a_value = vm.join([h[2] for h in a_halves], 256)
            c_value = vm.join([h[2] for h in c_halves], 256)
            kmask = self.kregs[op.kreg] if op.kreg else None
            result = vm.execute(op.name, op.esize, bits, a_value, b_value, c_value, op.imm, kmask, op.zero)

            # steering
            for pipe in op.pipes:
                current[pipe] = "shift" if op.shifter else "alu"
                if self.previous[pipe] == "shift" and not op.shifter:
                    if not self.allow_collisions:
                        raise ScheduleError(f"step {step}: ALU-class op after a shifter op on pipe {pipe}")
                    self.collisions.append((step, pipe))
                    self.freeze_due.add(step + 3)

            tag = (self.counter << 5 | (op.kdst if op.compare else op.dst)) & 0xFF
            self.counter = (self.counter + 1) % 8
            for half, pipe in enumerate(op.pipes):
                words[pipe] = {
                    "file": int(self.file_operands),
                    "valid": 1, "opcode": op.opcode, "esize": op.esize, "wide": int(op.wide),
                    "kreg": op.kreg, "zero": int(op.zero), "imm": op.imm & 0xFF,
                    "sel_a": a_halves[half][0], "sel_b": b_halves[half][0], "sel_c": c_halves[half][0],
                    "tag": tag, "kdst": op.kdst,
                    "opa": a_halves[half][1], "opb": b_halves[half][1], "opc": c_halves[half][1],
                }
            updates.append((op, result, tag))
            self._count(op, a_halves, b_halves, c_halves)

        # writes
        for op, result, tag in updates:
            if op.compare:
                if op.kdst:
                    writer = op.pipe + 1 if op.wide else op.pipe
                    self.kpending.append((step + 2, writer, op.kdst, result))
                    self.kwrite_step[op.kdst] = step
                    self.mask_log.append((step + 2, op.kdst))
                continue
            due = step + (4 if op.shifter else 3)
            for half, pipe in enumerate(op.pipes):
                self.results.append((due, step, pipe, tag, result >> (256 * half) & vm.ones(256)))
            self.regs[op.dst] = result
            self.file[op.dst].append((due + 1, result))
            self.writers[op.dst] = Writer(step, op.shifter, op.pipe, op.wide)
            self.last_write[op.dst] = step

        self.steps.append([encode_issue(w) if w else 0 for w in words])
        self.previous = current
        self.step += 1

    def _count(self, op, a_halves, b_halves, c_halves):
        self.stats["ops"] += 1
        self.stats["slots"] += len(op.pipes)
        self.stats["shift" if op.shifter else "alu"] += 1
        self.stats["shift_slots" if op.shifter else "alu_slots"] += len(op.pipes)
        self.stats["op " + op.name] += 1
        if op.wide:
            self.stats["wide"] += 1
        if op.kreg:
            self.stats["masked"] += 1
            self.stats["zeroing" if op.zero else "merge"] += 1
        if op.bcast is not None:
            self.stats["bcast"] += 1
        if op.compare:
            self.stats["mask_compare"] += 1
        if any(h[0] >> 2 in (1, 2) for h in a_halves + b_halves + c_halves):
            self.stats["dependent"] += 1

    # output

    def counters(self):
        """Expected event counter values over the whole trace, a 512-bit op counting once per pipe."""
        groups = Counter((visible, k) for visible, k in self.mask_log)
        return {
            "ISSUE": self.stats["slots"],
            "RESULT": len(self.results),
            "FREEZE": len(self.freeze_due),
            "MASK_WRITE": len(groups),
            "MASK_ERROR": len(self.mask_log) - len(groups),
            "ALU": self.stats["alu_slots"],
            "SHIFT": self.stats["shift_slots"],
        }

    def expect_words(self):
        ordered = sorted(self.results, key=lambda r: (r[0], r[1], r[2]))
        return [encode_expect(pipe, tag, value) for _, _, pipe, tag, value in ordered]

    def issue_words(self):
        words = [w for step in self.steps for w in step]
        return words + [1 << END_BIT] * PIPES


# Port-level emulation of the vectors

class PortModel:
    """Runs encoded issue words the way the cluster's ports see them and returns what the result pins carry.

    It only uses what the pins carry (selects, driven operands, kreg) and the pipeline timing, so it checks
    that the scheduler side drove every operand and select consistently. Lines with the file bit set name
    a register instead of driving data, and its register file returns a result, by tag bits 4:0, only to
    steps after the one in which the result is on the pins.
    """

    def __init__(self, fwd_depth):
        self.fwd_depth = fwd_depth

    def run(self, words):
        steps = []
        for index in range(0, len(words), PIPES):
            group = [decode_issue(w) for w in words[index:index + PIPES]]
            if any(fields["end"] for fields in group):
                break
            steps.append(group)

        history = [dict() for _ in range(PIPES)]
        file = [None] * 32
        file_writes = []
        kregs = [0] * 8
        kwrites = {}
        results = []
        freeze_due = set()
        mask_errors = 0
        previous = [None] * PIPES

        for step, group in enumerate(steps):
            # register file writes of results on the pins before this step
            for visible, reg, half, value in sorted(w for w in file_writes if w[0] <= step):
                if half is None:
                    file[reg] = value
                else:
                    old = file[reg] or 0
                    file[reg] = old & ~(vm.ones(256) << (256 * half)) | value << (256 * half)
            file_writes = [w for w in file_writes if w[0] > step]

            # mask writes of compares accepted two steps earlier stand in R1 during this op's DS
            writers = sorted(kwrites.pop(step - 2, []))
            seen = set()
            for _, k, value in writers:
                if k in seen:
                    mask_errors += 1
                seen.add(k)
                kregs[k] = value

            operands = {}
            for pipe, fields in enumerate(group):
                if not fields["valid"]:
                    continue
                operands[pipe] = {}
                for name in "abc":
                    driven = fields[f"op{name}"]
                    if fields["file"] and fields[f"sel_{name}"] == SEL_RF:
                        driven = self._read_file(file, driven, step, pipe, name)
                    operands[pipe][name] = self._mux(fields[f"sel_{name}"], driven, pipe, step, history, name)

            current = [None] * PIPES
            compares = {}
            for pipe, fields in enumerate(group):
                if not fields["valid"]:
                    continue
                name = vm.NAMES[fields["opcode"]]
                esize = fields["esize"]
                upper = bool(fields["wide"] and pipe % 2)
                lower = pipe - 1 if upper else pipe
                a, b, c = (operands[pipe][x] for x in "abc")

                if fields["sel_b"] == SEL_BCAST:
                    width = 64 if esize == 3 else 32
                    b = vm.broadcast(group[lower]["opb"] & vm.ones(width), esize, 256)
                if name in vm.COUNT_SHIFTS:
                    count_source = operands[lower]["b"]
                    if group[lower]["sel_b"] == SEL_BCAST:
                        width = 64 if esize == 3 else 32
                        count_source = vm.broadcast(group[lower]["opb"] & vm.ones(width), esize, 256)
                    b = count_source & vm.ones(64)

                # mask bits per tile
                width = vm.mask_width(name, esize)
                per_tile = 128 // width
                kmask = None
                if fields["kreg"]:
                    kmask = 0
                    for lane in range(2):
                        offset = (2 * int(upper) + lane) * per_tile
                        kmask |= (kregs[fields["kreg"]] >> offset & vm.ones(per_tile)) << (lane * per_tile)

                shifter = vm.is_shifter(fields["opcode"])
                current[pipe] = "shift" if shifter else "alu"
                if previous[pipe] == "shift" and not shifter:
                    freeze_due.add(step + 3)

                if name in vm.MASK_COMPARES:
                    bits = vm.compare_mask(name, esize, 256, a, b, fields["imm"], kmask)
                    compares[pipe] = (fields, bits, per_tile)
                    history[pipe][step] = (False, None)
                    continue
                value = vm.execute(name, esize, 256, a, b, c, fields["imm"], kmask, bool(fields["zero"]))
                history[pipe][step] = (shifter, value)
                results.append((step + (4 if shifter else 3), step, pipe, fields["tag"], value))
                half = pipe % 2 if fields["wide"] else None
                file_writes.append((step + (5 if shifter else 4), fields["tag"] & 31, half, value))

            # compare mask assembly
            for pipe, (fields, bits, per_tile) in compares.items():
                if not fields["kdst"]:
                    continue
                if fields["wide"] and pipe % 2 == 0:
                    continue
                if fields["wide"]:
                    value = compares[pipe - 1][1] | bits << (2 * per_tile)
                else:
                    value = bits
                kwrites.setdefault(step, []).append((pipe, fields["kdst"], value))

            previous = current

        results.sort(key=lambda r: (r[0], r[1], r[2]))
        return {
            "results": [encode_expect(pipe, tag, value) for _, _, pipe, tag, value in results],
            "freeze_cycles": len(freeze_due),
            "mask_errors": mask_errors,
        }

    @staticmethod
    def _read_file(file, driven, step, pipe, name):
        reg = driven & 31
        half = driven >> 5
        if half > 1:
            raise ScheduleError(f"step {step} pipe {pipe}: operand {name} names no register ({driven:#x})")
        if file[reg] is None:
            raise ScheduleError(f"step {step} pipe {pipe}: operand {name} reads zmm{reg}, which no result wrote")
        return file[reg] >> (256 * half) & vm.ones(256)

    def _mux(self, sel, driven, pipe, step, history, name):
        if sel == SEL_RF:
            return driven
        if sel >> 2 not in (1, 2):
            return 0
        stage = (sel & 3) + 1
        if stage > self.fwd_depth:
            return 0
        source = pipe if sel >> 2 == 1 else pipe ^ 1
        entry = history[source].get(step - stage)
        if entry is None or entry[1] is None or (entry[0] and stage < 2):
            raise ScheduleError(f"step {step} pipe {pipe}: operand {name} selects an empty stage ({sel_name(sel)})")
        return entry[1]
