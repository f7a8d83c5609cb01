#!/usr/bin/env python3
# ============================================================================
# check_fft_schedule.py  Exhaustive bank, table and twiddle schedule checks
# ============================================================================
import argparse
import math
import pathlib
import sys
from collections import defaultdict

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from rpn_model import fft  # noqa: E402

RECORD_GAPS = (0, 0, 500, 2000)

# Bad schedules, each made to show that one check of this script fails
INJECTIONS = ("count", "pair", "stage1")


class Failures:
    def __init__(self, limit=20):
        self.count = 0
        self.limit = limit

    def add(self, butterflies, text):
        self.count += 1
        if self.count <= self.limit:
            print(f"FAIL B={butterflies}: {text}")


# ============================================================================
# Static checks on the schedule
# ============================================================================

def check_mapping(columns, failures):
    seen = set()
    for index in range(fft.POINTS):
        seen.add((fft.bank_of(index, columns), fft.address_of(index)))
    if len(seen) != fft.POINTS:
        failures.add("-", "bank and address do not cover 2048 words once")


def expected_butterflies(stage, butterflies):
    """Butterflies in every cycle of a stage, or None where the count varies (three units)."""
    if stage == 1:
        return min(butterflies, 2)
    return None if butterflies == 3 else butterflies


def rtl_table_address(e):
    """Table address that a unit with exponent e requests, as rpn_twiddle_store forms it."""
    return (-e) & 0xFF if (e >> 8) & 1 else e & 0xFF


def check_tables(butterflies, stage, step, slots, failures):
    """Units that share a table: one read a cycle serves them all.

    The lowest valid unit of a table addresses it, and every unit of the
    table must find its own entry there (the 45 degree constant needs none).
    Two units of one table take exponents equal or a multiple of 512
    (90 degrees) apart.
    """
    by_table = defaultdict(list)
    for unit, lower in sorted(slots):
        by_table[fft.table_of_unit(unit, butterflies)].append((unit, fft.exponent(stage, lower)))
    for number, users in by_table.items():
        address = rtl_table_address(users[0][1])
        for unit, e in users:
            entry = fft.table_address(e)
            if entry is not None and entry != address:
                failures.add(butterflies, f"stage {stage} step {step}: table {number} read at entry {address}, "
                                          f"unit {unit} needs entry {entry} (exponent {e})")
        for (unit, e), (other, f) in zip(users, users[1:]):
            if (e - f) % 512:
                failures.add(butterflies, f"stage {stage} step {step}: units {unit} and {other} of table {number} "
                                          f"take exponents {e} and {f}, not a multiple of 90 degrees apart")


def check_schedule(butterflies, columns, table, failures, plan=None):
    if plan is None:
        plan = fft.schedule(butterflies, columns)
    for stage, cycles in enumerate(plan, start=1):
        span = 1 << (fft.STAGES - stage)
        done = set()
        for step, slots in enumerate(cycles):
            units = [unit for unit, _ in slots]
            if len(set(units)) != len(units) or any(unit >= butterflies for unit in units):
                failures.add(butterflies, f"stage {stage} step {step}: bad unit list {units}")
            indices = []
            for _, lower in slots:
                if lower & span or lower in done:
                    failures.add(butterflies, f"stage {stage} step {step}: butterfly {lower} repeated or invalid")
                done.add(lower)
                indices += [lower, lower | span]

            # Eight reads and eight writes a cycle at four units, four writes in stage 1
            wanted = expected_butterflies(stage, butterflies)
            if wanted is not None and len(slots) != wanted:
                failures.add(butterflies, f"stage {stage} step {step}: {2 * len(slots)} reads and writes, "
                                          f"{2 * wanted} expected")

            # Bank reads and writes of one cycle
            banks = [fft.bank_of(index, columns) for index in indices]
            if stage > 1 and len(set(banks)) != len(banks):
                failures.add(butterflies, f"stage {stage} step {step}: read bank conflict {banks}")
            if len(set(banks)) != len(banks):
                failures.add(butterflies, f"stage {stage} step {step}: write bank conflict {banks}")

            # Record buffer macros in stage 1
            if stage == 1:
                macros = [((index >> 10) << 1) | (index & 1) for index in indices]
                if len(set(macros)) != len(macros):
                    failures.add(butterflies, f"stage 1 step {step}: record buffer macro conflict {macros}")

            # One table read serves the units that share it
            check_tables(butterflies, stage, step, slots, failures)

            # One entry per shared table
            entries = defaultdict(set)
            for unit, lower in slots:
                e = fft.exponent(stage, lower)
                entries[fft.table_of_unit(unit, butterflies)].add(fft.table_address(e))
            for number, wanted in entries.items():
                if len(wanted) > 1:
                    failures.add(butterflies, f"stage {stage} step {step}: table {number} needs {sorted(map(str, wanted))}")

            # Twiddle against exp(-2 pi j e / 2048)
            for _, lower in slots:
                e = fft.exponent(stage, lower)
                c, s = fft.twiddle(e, table)
                angle = 2.0 * math.pi * e / fft.POINTS
                if abs(c - fft.TWIDDLE_ONE * math.cos(angle)) > 0.5 or abs(s - fft.TWIDDLE_ONE * math.sin(angle)) > 0.5:
                    failures.add(butterflies, f"stage {stage} exponent {e}: twiddle ({c}, {s}) off by more than half an LSB")
        if len(done) != fft.HALF:
            failures.add(butterflies, f"stage {stage}: {len(done)} butterflies instead of {fft.HALF}")


def check_unload(columns, failures):
    for k in range(1, fft.HALF):
        first, second = fft.unload_indices(k)
        if fft.bank_of(first, columns) == fft.bank_of(second, columns):
            failures.add("-", f"unload bin {k}: X[k] and X[2048-k] share bank {fft.bank_of(first, columns)}")


# ============================================================================
# Cycle timeline of several records
# ============================================================================

def timeline(butterflies, columns, failures, plan=None):
    """Bank accesses of four records, each (cycle, kind, set, index, owner)."""
    if plan is None:
        plan = fft.schedule(butterflies, columns)
    engine = fft.Engine(butterflies)
    accesses = []
    rb_reads = []
    periods = []
    ready = 0
    unload_end = None
    for record, gap in enumerate(RECORD_GAPS):
        take = ready + gap
        written = record & 1
        unload_port = engine.offer(take)
        cycle = take + 1
        for step, slots in enumerate(plan[0]):
            for _, lower in slots:
                for index in (lower, lower | fft.HALF):
                    rb_reads.append((cycle + step, take, index))
                    accesses.append((cycle + step + fft.WRITE_AT, "w", written, index, (record, 1)))
        last = cycle + len(plan[0]) - 1
        start = last + fft.STAGE_GAP + 1
        if unload_end is not None:
            start = max(start, unload_end + 1)
        for stage in range(2, fft.STAGES + 1):
            target = written if stage & 1 else written ^ 1
            for step, slots in enumerate(plan[stage - 1]):
                span = 1 << (fft.STAGES - stage)
                for _, lower in slots:
                    for index in (lower, lower | span):
                        accesses.append((start + step, "r", target ^ 1, index, (record, stage - 1)))
                        accesses.append((start + step + fft.WRITE_AT, "w", target, index, (record, stage)))
            last = start + len(plan[stage - 1]) - 1
            start = last + fft.STAGE_GAP + 1
        ready = last + 1
        periods.append(ready - take)

        # Unload of this record's spectrum
        unload_start = last + fft.STAGE_GAP + 1
        for k in range(fft.HALF):
            for index in fft.unload_indices(k):
                accesses.append((unload_start + k, "r", written, index, (record, fft.STAGES)))
        unload_end = unload_start + fft.HALF - 1

        # The engine timing class must agree with the bank timeline
        if engine.ready != ready or unload_port["port"] != unload_start + fft.UNLOAD_AT:
            failures.add(butterflies, f"record {record}: engine timing differs from the bank timeline")
        if engine.offer(ready - 1) is not None:
            failures.add(butterflies, f"record {record}: engine free before its last request")
    return accesses, rb_reads, periods


def check_timeline(butterflies, columns, failures, plan=None):
    accesses, rb_reads, periods = timeline(butterflies, columns, failures, plan)

    # One access per physical bank and cycle
    ports = defaultdict(list)
    for cycle, kind, bank_set, index, owner in accesses:
        ports[(cycle, bank_set, fft.bank_of(index, columns))].append((kind, index, owner))
    for (cycle, bank_set, bank), users in sorted(ports.items()):
        if len(users) > 1:
            failures.add(butterflies, f"cycle {cycle}: set {bank_set} bank {bank} has {len(users)} accesses {users[:3]}")

    # Every read sees the version that it needs
    memory = {}
    for cycle, kind, bank_set, index, owner in sorted(accesses, key=lambda item: (item[0], item[1] == "w")):
        if kind == "w":
            memory[(bank_set, index)] = owner
        elif memory.get((bank_set, index)) != owner:
            failures.add(butterflies, f"cycle {cycle}: read of set {bank_set} index {index} finds {memory.get((bank_set, index))}, wants {owner}")

    # Record buffer reads ahead of the next record's writer
    per_cycle = defaultdict(list)
    for cycle, take, word in rb_reads:
        per_cycle[cycle].append(word)
        if cycle > take + 2 * word + 1:
            failures.add(butterflies, f"record word {word} read {cycle - take} cycles after record_done")
    for cycle, words in per_cycle.items():
        if len(words) > 4:
            failures.add(butterflies, f"cycle {cycle}: {len(words)} record buffer reads")

    # Back-to-back period against the model's figure
    expected = fft.record_cycles(butterflies)
    if periods[1] != expected:
        failures.add(butterflies, f"back-to-back period {periods[1]} differs from record_cycles {expected}")
    if periods[0] != fft.record_cycles(butterflies, back_to_back=False):
        failures.add(butterflies, f"single record period {periods[0]} differs from the model")
    return periods


# ============================================================================
# Injected faults
# ============================================================================

def injected_plan(butterflies, columns, name):
    """The schedule with one fault, for B = 4; None leaves the schedule as it is.

    count:  stage 2 cycle 0 loses unit 3's butterfly (six reads and writes)
    pair:   units 1 and 3 take their class from the next coset, so their
            exponents leave those of units 0 and 2
    stage1: stage 1 runs on units 0 and 1, which share table 0
    """
    if name is None or butterflies != 4:
        return None
    plan = fft.schedule(butterflies, columns)
    if name == "count":
        plan[1][0] = plan[1][0][:3]
    elif name == "pair":
        for stage in range(2, fft.STAGES + 1):
            plan[stage - 1] = [[(unit, fft.member(stage, (step + (unit & 1)) % 256, unit, columns))
                                for unit in range(4)] for step in range(256)]
    elif name == "stage1":
        plan[0] = [[(0, 2 * step), (1, 2 * step + 1)] for step in range(512)]
    return plan


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check the spectrum engine schedule for B = 1 to 4.")
    parser.add_argument("--columns", help="bank columns of index bits 0..10, comma separated")
    parser.add_argument("--inject", choices=INJECTIONS,
                        help="a fault in the B = 4 schedule, so that its check is seen to fail")
    args = parser.parse_args()
    columns = fft.BANK_COLUMNS
    if args.columns:
        columns = tuple(int(value, 0) for value in args.columns.split(","))

    failures = Failures()
    table = fft.twiddle_table()
    check_mapping(columns, failures)
    check_unload(columns, failures)
    for butterflies in (1, 2, 3, 4):
        before = failures.count
        plan = injected_plan(butterflies, columns, args.inject)
        check_schedule(butterflies, columns, table, failures, plan)
        periods = check_timeline(butterflies, columns, failures, plan)
        status = "pass" if failures.count == before else "FAIL"
        limit = 11264 / butterflies + 1100
        print(f"B={butterflies}: record period {periods[1]} cycles back to back, "
              f"{periods[0]} alone, limit {limit:.0f}: {status}")
        if periods[1] > limit:
            failures.add(butterflies, "record period above the specification's limit")

    if failures.count:
        print(f"CHECK FAIL: {failures.count} failures")
        return 1
    print("CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
