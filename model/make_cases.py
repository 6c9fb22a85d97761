#!/usr/bin/env python3
import argparse
import copy
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hortator_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
FIRST_LINE = "// written by model/make_cases.py from model/hortator_model.py"

IDENTITY_MAP = 0xFEDCBA9876543210
RECORD_WORDS = 16
NO_CONTROL = 0xFFFFFFFF
MAX_PASSES = 63
MAX_RESULT_BEATS = 4096
MAX_OVERRIDES = 4

# Fill seeds follow the experts of the last router response, as the
# sequencer would choose them.
SEED_FIXED = 0
SEED_TOP = 1
SEED_SECOND = 2
SEED_PAIR = 3

FLAG_DROPPED = 1


def pass_seed(base, mode, top, second):
    if mode == SEED_TOP:
        return base ^ (top << 8)
    if mode == SEED_SECOND:
        return base ^ (second << 8)
    if mode == SEED_PAIR:
        return base ^ (top << 8) ^ (second << 12)
    return base


class Pass:
    def __init__(self, kind, rows=16, load=False, fill_seed=1, seed_mode=SEED_FIXED,
                 row_map=IDENTITY_MAP, fill_beats=None, act_seed=0, act_beats=None,
                 control=None, reserved=0, dropped=False, cuts_load=False, note=""):
        self.kind = kind
        self.rows = rows
        self.load = load
        self.fill_seed = fill_seed
        self.seed_mode = seed_mode
        self.row_map = row_map
        self.fill_beats = fill_beats
        self.act_seed = act_seed
        self.act_beats = act_beats
        self.control = control
        self.reserved = reserved
        self.dropped = dropped
        self.cuts_load = cuts_load
        self.note = note

    def pass_rows(self):
        return model.ROUTER_ROWS if self.kind == model.KIND_ROUTER else self.rows


class Run:
    def __init__(self, name, gate_seed, overrides=(), full_table=False):
        self.name = name
        self.gate_seed = gate_seed
        self.overrides = list(overrides)
        self.full_table = full_table
        self.engine = model.Engine()
        for index, value in enumerate(model.gate_table_values(gate_seed)):
            self.engine.gate_table[index] = value
        for index, value in self.overrides:
            self.engine.gate_table[index] = value
        self.records = []
        self.result_lines = []
        self.result_beats = 0
        self.used_entries = set()

    def trial(self, entry):
        """Runs a pass on a copy of the engine and returns its result."""
        saved = self.engine
        self.engine = copy.deepcopy(saved)
        try:
            return self.add(entry, record=False)
        finally:
            self.engine = saved

    def add(self, entry, record=True):
        engine = self.engine
        index = len(self.records)
        if entry.control is not None:
            engine.control = entry.control & 0x1F

        tag = index & 7
        command = model.command_word(entry.kind, entry.load, tag, entry.rows, entry.reserved)
        seed = pass_seed(entry.fill_seed, entry.seed_mode, engine.top_expert, engine.second_expert)
        fill_beats = 0
        if entry.kind != model.KIND_RESERVED:
            exact = model.BEATS_PER_ROW * entry.pass_rows()
            fill_beats = exact if entry.fill_beats is None else entry.fill_beats
        act_beats = 0
        if entry.load and entry.kind != model.KIND_RESERVED:
            act_beats = model.ACT_BEATS if entry.act_beats is None else entry.act_beats

        row_map = entry.row_map if entry.kind == model.KIND_ROUTER else None
        fill_stream = iter(model.fill_packet(seed, fill_beats, row_map))
        act_stream = iter(model.act_packet(entry.act_seed, act_beats))
        result = engine.run_pass(command, fill_stream, act_stream)
        if not record:
            return result

        if entry.kind == model.KIND_ROUTER:
            self.used_entries.add(result.gate_index)
        if entry.cuts_load:
            engine.drop_activation()
        beats = result.beats()
        label = "pass %d kind %d rows %d%s" % (index, entry.kind, entry.pass_rows(),
                                             " " + entry.note if entry.note else "")
        self.records.append([
            command & model.MASK32,
            command >> 32,
            entry.fill_seed,
            entry.seed_mode,
            fill_beats,
            entry.row_map & model.MASK32,
            entry.row_map >> 32,
            entry.act_seed,
            act_beats,
            result.response,
            len(beats),
            self.result_beats,
            NO_CONTROL if entry.control is None else entry.control,
            FLAG_DROPPED if entry.dropped else 0,
            0,
            0,
            label,
        ])
        self.result_lines.append("// " + label)
        for beat in beats:
            self.result_lines.append("".join("%08x" % word for word in reversed(beat)))
        self.result_beats += len(beats)
        return result

    def core_reset(self):
        self.engine.core_reset()

    def gate_mask(self):
        if self.full_table:
            return (1 << model.GATE_ENTRIES) - 1
        mask = 0
        for index in self.used_entries:
            for neighbour in (index - 1, index, index + 1):
                if 0 <= neighbour < model.GATE_ENTRIES:
                    mask |= 1 << neighbour
        return mask

    def files(self):
        if len(self.records) > MAX_PASSES or self.result_beats > MAX_RESULT_BEATS:
            raise ValueError("run %s is larger than the testbench tables" % self.name)
        if len(self.overrides) > MAX_OVERRIDES:
            raise ValueError("run %s has too many gate overrides" % self.name)
        mask = self.gate_mask()
        header = [len(self.records), self.gate_seed]
        header += [(mask >> (32 * word)) & model.MASK32 for word in range(4)]
        header += [self.result_beats, 0]
        overrides = self.overrides + [(NO_CONTROL, 0)] * (MAX_OVERRIDES - len(self.overrides))
        for index, value in overrides:
            header += [index, value]
        lines = [FIRST_LINE, "// header of run %s" % self.name]
        lines.append(" ".join("%08x" % word for word in header))
        for record in self.records:
            lines.append(" ".join("%08x" % word for word in record[:RECORD_WORDS]) + " // " + record[-1])
        passes = "\n".join(lines) + "\n"
        results = "\n".join([FIRST_LINE] + self.result_lines) + "\n"
        return {self.name + ".passes.hex": passes, self.name + ".results.hex": results}


def shift_for_index(difference):
    """Smallest gate_shift that keeps the index below 128 without clipping."""
    return max(0, difference.bit_length() - 7)


def score_gap(result):
    scores = result.rows
    top, second = model.top_two(scores)
    return scores[top] - scores[second], top, second


def keep_entries_clear(run, low, high):
    """The APB runs write test values into these gate entries."""
    for index in run.used_entries:
        if low - 1 <= index <= high + 1:
            raise ValueError("run %s looks up gate entry %d, which its APB test writes" % (run.name, index))


def placed_rows(top_row, top_source, second_row, second_source, others):
    """Router row map that puts two seed rows at chosen rows and cycles the others over the rest."""
    row_map = 0
    spare = 0
    for row in range(model.ROUTER_ROWS):
        if row == top_row:
            source = top_source
        elif row == second_row:
            source = second_source
        else:
            source = others[spare % len(others)]
            spare += 1
        row_map |= source << (4 * row)
    return row_map


def expect_experts(run, result, top, second):
    _, got_top, got_second = score_gap(result)
    if (got_top, got_second) != (top, second):
        raise ValueError("run %s: router pass picks rows %d and %d, not %d and %d"
                         % (run.name, got_top, got_second, top, second))


# RUNS

def workload():
    run = Run("workload", gate_seed=0x6A7E0001, full_table=True)
    router = Pass(model.KIND_ROUTER, load=True, fill_seed=0x0E0D0001, act_seed=0xACE00001)
    difference, _, _ = score_gap(run.trial(router))
    router.control = shift_for_index(difference) + 1
    run.add(router)
    run.add(Pass(model.KIND_UP, rows=1024, fill_seed=0x50000001, seed_mode=SEED_TOP, note="top expert"))
    run.add(Pass(model.KIND_UP, rows=1024, fill_seed=0x50000001, seed_mode=SEED_SECOND, note="second expert"))
    run.add(Pass(model.KIND_DOWN, rows=2048, load=True, fill_seed=0xD0000001, seed_mode=SEED_PAIR,
                 act_seed=0xACE00002, note="merged"))
    return run


def stalls():
    run = Run("stalls", gate_seed=0x6A7E0002)
    state = model.mix32(0x57A11500)

    def draw(limit):
        nonlocal state
        state = model.xorshift32(state)
        return state % limit

    # Reserved command bits are filled with noise to check that they are ignored.
    def noise():
        value = (draw(1 << 32) << 32) | draw(1 << 32)
        return value & ~((1 << 19) - 1) | (draw(4) & 1) << 3 | (draw(4) & 1) << 7

    kinds = [model.KIND_ROUTER, model.KIND_UP, model.KIND_DOWN, model.KIND_UP,
             model.KIND_ROUTER, model.KIND_DOWN, model.KIND_RESERVED, model.KIND_UP,
             model.KIND_DOWN, model.KIND_UP, model.KIND_ROUTER, model.KIND_DOWN,
             model.KIND_DOWN, model.KIND_UP, model.KIND_RESERVED, model.KIND_ROUTER,
             model.KIND_DOWN, model.KIND_UP, model.KIND_DOWN, model.KIND_UP]
    # Every fourth pass is long enough to fill the result buffer under back-pressure.
    control = 12
    for index, kind in enumerate(kinds):
        rows = 24 + draw(40) if index % 4 == 1 else 1 + draw(12)
        load = index == 0 or draw(3) == 0
        reserved = noise()
        if kind == model.KIND_ROUTER:
            reserved |= draw(2048) << 8
        run.add(Pass(kind, rows=rows, load=load, fill_seed=0x57000000 + index,
                     act_seed=0xAC570000 + index, reserved=reserved,
                     control=control if index == 0 else None))
    return run


def core_reset():
    run = Run("core_reset", gate_seed=0x6A7E0003)
    router = Pass(model.KIND_ROUTER, load=True, fill_seed=0xC0000001, act_seed=0xACC00001)
    difference, _, _ = score_gap(run.trial(router))
    router.control = shift_for_index(difference)
    run.add(router)
    run.add(Pass(model.KIND_DOWN, rows=4, fill_seed=0xC0000002))
    run.add(Pass(model.KIND_RESERVED, note="sets REJECTED"))
    run.add(Pass(model.KIND_UP, rows=12, fill_seed=0xC0000003, dropped=True, note="reset in fill"))
    run.core_reset()
    run.add(Pass(model.KIND_UP, rows=4, fill_seed=0xC0000004, note="kept vector"))
    run.add(Pass(model.KIND_DOWN, rows=4, fill_seed=0xC0000005, note="cleared gates"))
    run.add(Pass(model.KIND_UP, rows=4, load=True, fill_seed=0xC0000006, act_seed=0xACC00002,
                 dropped=True, cuts_load=True, note="reset in activation load"))
    run.core_reset()
    run.add(Pass(model.KIND_UP, rows=4, load=True, fill_seed=0xC0000007, act_seed=0xACC00003))
    run.add(Pass(model.KIND_UP, rows=8, fill_seed=0xC0000008, dropped=True, note="reset in results"))
    run.core_reset()
    run.add(Pass(model.KIND_UP, rows=4, fill_seed=0xC0000009, note="kept vector"))
    run.add(Pass(model.KIND_UP, rows=2, fill_seed=0xC000000A, dropped=True, note="reset with the response waiting"))
    run.core_reset()
    run.add(Pass(model.KIND_UP, rows=3, fill_seed=0xC000000B, note="kept vector"))
    return run


def apb_reset():
    run = Run("apb_reset", gate_seed=0x6A7E0004)
    run.add(Pass(model.KIND_UP, rows=256, load=True, fill_seed=0xA0000001, act_seed=0xACA00001,
                 note="runs across the APB resets"))
    run.add(Pass(model.KIND_ROUTER, fill_seed=0xA0000002, control=0))
    run.add(Pass(model.KIND_DOWN, rows=6, fill_seed=0xA0000003))
    keep_entries_clear(run, 4, 15)
    return run


def apb_core_reset():
    run = Run("apb_core_reset", gate_seed=0x6A7E0005)
    run.add(Pass(model.KIND_UP, rows=32, load=True, fill_seed=0xB0000001, act_seed=0xACB00001,
                 dropped=True, note="cut by the long reset"))
    run.core_reset()
    run.add(Pass(model.KIND_ROUTER, load=True, fill_seed=0xB0000002, act_seed=0xACB00002, control=0))
    run.add(Pass(model.KIND_DOWN, rows=5, fill_seed=0xB0000003))
    keep_entries_clear(run, 4, 15)
    return run


def tlast():
    run = Run("tlast", gate_seed=0x6A7E0006)
    run.add(Pass(model.KIND_UP, rows=4, load=True, fill_seed=0x7A000001, act_seed=0xAC7A0001))
    run.add(Pass(model.KIND_UP, rows=6, fill_seed=0x7A000002, fill_beats=6 * 17 - 30, note="early fill_tlast"))
    run.add(Pass(model.KIND_UP, rows=3, fill_seed=0x7A000003))
    run.add(Pass(model.KIND_ROUTER, fill_seed=0x7A000004, fill_beats=16 * 17 + 20, control=0,
                 note="late fill_tlast"))
    run.add(Pass(model.KIND_UP, rows=2, fill_seed=0x7A000005))
    run.add(Pass(model.KIND_UP, rows=4, load=True, fill_seed=0x7A000006, act_seed=0xAC7A0002,
                 act_beats=40, note="early act_tlast"))
    run.add(Pass(model.KIND_UP, rows=4, load=True, fill_seed=0x7A000007, act_seed=0xAC7A0003))
    run.add(Pass(model.KIND_UP, rows=4, load=True, fill_seed=0x7A000008, act_seed=0xAC7A0004,
                 act_beats=74, note="late act_tlast"))
    run.add(Pass(model.KIND_UP, rows=2, load=True, fill_seed=0x7A000009, act_seed=0xAC7A0005))
    run.add(Pass(model.KIND_DOWN, rows=3, load=True, fill_seed=0x7A00000A, act_seed=0xAC7A0006,
                 fill_beats=3 * 17 - 1, act_beats=1, note="early fill_tlast and act_tlast"))
    run.add(Pass(model.KIND_UP, rows=3, fill_seed=0x7A00000B, fill_beats=3 * 17 + 1,
                 note="fill_tlast one beat late"))
    run.add(Pass(model.KIND_UP, rows=2, load=True, fill_seed=0x7A00000C, act_seed=0xAC7A0007))

    # These late fill_tlast beats arrive long after the pass's last step, so
    # the next commands are accepted while the fill still drops beats. Two
    # such passes in a row put the waiting commands in both command entries.
    run.add(Pass(model.KIND_UP, rows=1, fill_seed=0x7A00000D, fill_beats=17 + 400, note="fill_tlast far late"))
    run.add(Pass(model.KIND_UP, rows=2, fill_seed=0x7A00000E, fill_beats=2 * 17 + 400, note="fill_tlast far late"))
    run.add(Pass(model.KIND_UP, rows=3, fill_seed=0x7A00000F))
    run.add(Pass(model.KIND_UP, rows=2, fill_seed=0x7A000010))

    # The fill runs eight blocks ahead by then, so the early fill_tlast comes
    # on the scale beat of a block that waits for its ring slot, and the port
    # must stay closed while that beat sits in the skid buffer.
    run.add(Pass(model.KIND_UP, rows=256, fill_seed=0x7A000011, fill_beats=240 * 17 + 1,
                 note="early fill_tlast on a held scale beat"))
    return run


def partial():
    run = Run("partial", gate_seed=0x6A7E0007)
    run.add(Pass(model.KIND_UP, rows=1, load=True, fill_seed=0x9A000001, act_seed=0xAC9A0001))
    run.add(Pass(model.KIND_UP, rows=2, fill_seed=0x9A000002))
    run.add(Pass(model.KIND_UP, rows=3, fill_seed=0x9A000003))
    run.add(Pass(model.KIND_ROUTER, fill_seed=0x9A000004, control=9))
    run.add(Pass(model.KIND_UP, rows=5, fill_seed=0x9A000005))
    run.add(Pass(model.KIND_DOWN, rows=6, fill_seed=0x9A000006))
    run.add(Pass(model.KIND_RESERVED, load=True, rows=9, note="reserved kind with load"))
    run.add(Pass(model.KIND_UP, rows=7, load=True, fill_seed=0x9A000007, act_seed=0xAC9A0002))
    run.add(Pass(model.KIND_DOWN, rows=9, fill_seed=0x9A000008))
    run.add(Pass(model.KIND_UP, rows=4, fill_seed=0x9A000009))
    return run


def gating():
    run = Run("gating", gate_seed=0x6A7E0008,
              overrides=[(0, 0x00800080), (127, 0x01FF01FF)])
    seed = 0x6A000001
    router = Pass(model.KIND_ROUTER, load=True, fill_seed=seed, act_seed=0xAC6A0001)
    difference, top, second = score_gap(run.trial(router))
    shift = shift_for_index(difference)
    if shift == 0:
        raise ValueError("router seed gives too small a score difference")

    router.control = shift
    router.note = "index from the top seven bits"
    run.add(router)
    run.add(Pass(model.KIND_DOWN, rows=8, fill_seed=0x6A000010))
    run.add(Pass(model.KIND_ROUTER, fill_seed=seed, control=shift - 1, note="index clipped at 127"))
    run.add(Pass(model.KIND_DOWN, rows=4, fill_seed=0x6A000011, note="largest gates"))
    run.add(Pass(model.KIND_ROUTER, fill_seed=seed, control=0, note="index clipped at 127"))
    run.add(Pass(model.KIND_ROUTER, fill_seed=seed, control=31, note="largest shift"))

    # Rows that share a seed give equal scores, so the lower row must win.
    def with_row(row_map, row, source):
        return row_map & ~(0xF << (4 * row)) | source << (4 * row)

    low = 0 if top != 0 else 1
    run.add(Pass(model.KIND_ROUTER, fill_seed=seed, row_map=with_row(IDENTITY_MAP, low, top),
                 control=3, note="tie for the top expert"))
    spare = min(row for row in range(16) if row not in (top, second))
    tie_map = with_row(IDENTITY_MAP, spare, second)
    tie = Pass(model.KIND_ROUTER, fill_seed=seed, row_map=tie_map, note="tie for the second expert")
    difference, _, _ = score_gap(run.trial(tie))
    tie.control = shift_for_index(difference)
    run.add(tie)
    run.add(Pass(model.KIND_ROUTER, fill_seed=seed, row_map=0, control=7, note="sixteen equal scores"))
    run.add(Pass(model.KIND_DOWN, rows=16, fill_seed=0x6A000012, note="rounding ties at half gates"))
    run.add(Pass(model.KIND_DOWN, rows=5, load=True, fill_seed=0x6A000013, act_seed=0xAC6A0002))
    return run


def lanes3():
    run = Run("lanes3", gate_seed=0x6A7E0009)
    run.add(Pass(model.KIND_ROUTER, load=True, fill_seed=0x3A000001, act_seed=0xAC3A0001, control=10))
    run.add(Pass(model.KIND_UP, rows=10, fill_seed=0x3A000002))
    run.add(Pass(model.KIND_DOWN, rows=5, fill_seed=0x3A000003))
    return run


def registers():
    run = Run("registers", gate_seed=0x6A7E000A)
    run.add(Pass(model.KIND_RESERVED, note="sets REJECTED"))
    run.add(Pass(model.KIND_UP, rows=2, load=True, fill_seed=0x4E000001, act_seed=0xAC4E0001))
    return run


def reset_pulse():
    run = Run("reset_pulse", gate_seed=0x6A7E000B)
    run.add(Pass(model.KIND_UP, rows=4, load=True, fill_seed=0x5E000001, act_seed=0xAC5E0001, control=11))
    run.add(Pass(model.KIND_UP, rows=12, fill_seed=0x5E000002, dropped=True, note="pulse in fill"))
    run.core_reset()
    run.add(Pass(model.KIND_UP, rows=4, fill_seed=0x5E000003, note="kept vector"))
    run.add(Pass(model.KIND_UP, rows=20, fill_seed=0x5E000004, dropped=True, note="pulse at a command"))
    run.core_reset()
    run.add(Pass(model.KIND_UP, rows=4, fill_seed=0x5E000005, note="command held across the pulse"))
    run.add(Pass(model.KIND_UP, rows=16, fill_seed=0x5E000006, dropped=True, note="pulse at a result beat"))
    run.core_reset()
    run.add(Pass(model.KIND_UP, rows=3, fill_seed=0x5E000007))
    run.add(Pass(model.KIND_UP, rows=2, fill_seed=0x5E000008, dropped=True, note="pulse at the response"))
    run.core_reset()
    run.add(Pass(model.KIND_UP, rows=5, fill_seed=0x5E000009))
    run.add(Pass(model.KIND_UP, rows=4, load=True, fill_seed=0x5E00000A, act_seed=0xAC5E0002,
                 dropped=True, cuts_load=True, note="pulse in an activation load"))
    run.core_reset()
    run.add(Pass(model.KIND_UP, rows=4, load=True, fill_seed=0x5E00000B, act_seed=0xAC5E0003))
    run.add(Pass(model.KIND_UP, rows=12, fill_seed=0x5E00000C, dropped=True, note="pulse across one edge"))
    run.core_reset()
    run.add(Pass(model.KIND_UP, rows=4, fill_seed=0x5E00000D))
    router = Pass(model.KIND_ROUTER, fill_seed=0x5E00000E)
    difference, _, _ = score_gap(run.trial(router))
    router.control = shift_for_index(difference)
    run.add(router)
    run.add(Pass(model.KIND_DOWN, rows=4, fill_seed=0x5E00000F))
    return run


# The seeds were searched for so that two seed rows of the first router pass
# score a few units apart, which keeps its gate index below 127 at CONTROL 0,
# and every seed row that the second router pass uses scores millions above.
def router_stall():
    run = Run("router_stall", gate_seed=0x6A7E000C, full_table=True)
    first = run.add(Pass(model.KIND_ROUTER, load=True, fill_seed=0x0E000737, act_seed=0xAC0E0001,
                         row_map=placed_rows(7, 8, 11, 11, [6, 7, 14, 4]), control=0,
                         note="experts 7 and 11"))
    behind = Pass(model.KIND_ROUTER, fill_seed=0x0E000B9C, row_map=placed_rows(12, 11, 4, 9, [12, 0, 10, 6]),
                  note="experts 12 and 4, queued behind")
    second = run.add(behind)
    expect_experts(run, first, 7, 11)
    expect_experts(run, second, 12, 4)
    if min(second.rows) - max(first.rows) < 1 << 20:
        raise ValueError("run router_stall: the second router pass does not score far above the first")
    if first.gate_index == second.gate_index:
        raise ValueError("run router_stall: both router passes look up gate entry %d" % first.gate_index)
    run.add(Pass(model.KIND_DOWN, rows=4, fill_seed=0x0E00D001, note="gates of the pass behind"))

    early = run.add(Pass(model.KIND_ROUTER, fill_seed=0x0E0021D4, row_map=placed_rows(2, 12, 5, 8, [5, 3, 15, 0]),
                         fill_beats=9 * model.BEATS_PER_ROW + 6, note="early fill_tlast, experts 2 and 5"))
    second = run.add(Pass(model.KIND_ROUTER, fill_seed=behind.fill_seed, row_map=behind.row_map,
                          note="experts 12 and 4, queued behind"))
    expect_experts(run, early, 2, 5)
    if early.gate_index == second.gate_index:
        raise ValueError("run router_stall: both router passes look up gate entry %d" % early.gate_index)
    run.add(Pass(model.KIND_DOWN, rows=3, fill_seed=0x0E00D002, note="gates of the pass behind"))
    return run


RUNS = [workload, stalls, core_reset, apb_reset, apb_core_reset, tlast, partial, gating, registers, lanes3,
        reset_pulse, router_stall]


def main():
    parser = argparse.ArgumentParser(description="Expected results of the testbench runs")
    parser.add_argument("--check", action="store_true", help="compare with tests/cases and write nothing")
    parser.add_argument("runs", nargs="*", help="runs to write (default all)")
    arguments = parser.parse_args()

    selected = [run for run in RUNS if not arguments.runs or run.__name__ in arguments.runs]
    if arguments.runs and len(selected) != len(arguments.runs):
        parser.error("unknown run in %s" % arguments.runs)

    stale = []
    for build in selected:
        for name, text in build().files().items():
            path = os.path.join(CASES, name)
            if arguments.check:
                try:
                    with open(path) as handle:
                        current = handle.read()
                except FileNotFoundError:
                    current = None
                if current != text:
                    stale.append(name)
            else:
                os.makedirs(CASES, exist_ok=True)
                with open(path, "w") as handle:
                    handle.write(text)
    if stale:
        print("stale or missing in tests/cases: " + ", ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
