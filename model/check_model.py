#!/usr/bin/env python3
# ============================================================================
# check_model.py  Self-checks of the reference model chain
# ============================================================================
import argparse
import filecmp
import functools
import multiprocessing
import pathlib
import sys
import tempfile

import numpy as np

MODEL = pathlib.Path(__file__).resolve().parent
ROOT = MODEL.parent
if str(MODEL) not in sys.path:
    sys.path.append(str(MODEL))

import gen_cases                  # noqa: E402
from rpn_model import chain       # noqa: E402
from rpn_model import stimulus    # noqa: E402

TURN = 65536
DELAY_TOLERANCE = 0x80
CROSSINGS = 4
TRACK_LIMIT = 1 / 64
SLOPE_LIMIT = 0.25


def signed16(value):
    value &= 0xFFFF
    return value - TURN if value >> 15 else value


def outcome(name, passed, detail):
    return name, bool(passed), detail


def cases(eco, butterflies=1):
    """Bench cases of the base revision, or of the ECO revision with its own, at a unit count."""
    chosen = {**gen_cases.CASES, **gen_cases.ECO_CASES} if eco else dict(gen_cases.CASES)
    if butterflies != 1:
        chosen.update(gen_cases.DERIVATIVE_CASES)
    return {name: functools.partial(make, butterflies=butterflies) for name, make in chosen.items()}


# ============================================================================
# Stimulus
# ============================================================================

def check_interpolator(inject, eco, butterflies=1):
    """The DUT delay is applied exactly: compare with the analytic sweep."""
    path = stimulus.Path(source_noise=0.0)
    rng = np.random.default_rng(1)
    cycles = 4096
    source = np.exp(1j * stimulus.source_phase(path, cycles, rng))
    worst = 0.0
    for delay in (-0.4, 0.25, 2.3, 4.5, 7.9):
        applied = delay + (0.01 if inject == "interpolator" else 0.0)
        delayed = stimulus.fractional_delay(source, applied)
        exact = np.exp(1j * stimulus.source_phase(path, cycles, rng, delay))
        worst = max(worst, float(np.abs(delayed - exact)[100:-100].max()))
    return outcome("interpolator", worst < 1e-4, f"worst error {worst:.2e} of full amplitude")


def check_framing(inject, eco, butterflies=1):
    """Every gated sample of every case lies well inside the carrier."""
    worst = 1.0
    for name, make in cases(eco, butterflies).items():
        scenario = make().scenario
        if inject == "framing":
            scenario.guard = 0
        level = stimulus.envelope(scenario)
        for start, length in scenario.gates:
            # The lanes look up to 12 samples either side of a gated sample
            window = level[max(start - 12, 0):start + length + 12]
            worst = min(worst, float(window.min()))
    return outcome("framing", worst > 0.999, f"lowest carrier level at a gated sample {worst:.3f}")


# ============================================================================
# Alignment
# ============================================================================

CONVERGENCE = ((0.25, 30.0), (2.3, -60.0), (4.5, 90.0), (7.9, -45.0), (-0.4, 0.0))


def converge(args):
    dut_delay, phase_deg, inject, eco = args
    cycles = 7000
    scenario = stimulus.Scenario(
        cycles=cycles,
        gates=gen_cases.pulse_train(100, 1000, 1125, cycles - 200),
        record_start=cycles - 100,
        path_a=stimulus.Path(delay=dut_delay + (0.3 if inject == "delay" else 0.0), phase_deg=phase_deg),
        path_b=gen_cases.path_b(delay=7.9 - dut_delay, phase_deg=-phase_deg),
        seed=5)
    settings = chain.Settings(decimation=2, averages=1)
    results = chain.run(settings, stimulus.generate(scenario), eco=eco)
    return dut_delay, phase_deg, results.delay_a, results.delay_b


def convergence_errors(rows):
    errors = []
    details = []
    for dut_delay, phase_deg, delay_a, delay_b in rows:
        error_a = delay_a - gen_cases.register_delay(dut_delay)
        error_b = delay_b - gen_cases.register_delay(7.9 - dut_delay)
        errors += [abs(error_a), abs(error_b)]
        details.append(f"{dut_delay:+.2f}/{phase_deg:+.0f}: {error_a:+d} {error_b:+d}")
    return max(errors), "errors in 1/4096 sample " + ", ".join(details)


def check_convergence(inject, eco, pool, butterflies=1):
    """Both lanes settle on the delay that aligns the DUT output."""
    worst, detail = convergence_errors(pool.map(converge, [(d, p, inject, eco) for d, p in CONVERGENCE]))
    return outcome("convergence", worst <= DELAY_TOLERANCE, detail)


def check_phase(inject, eco, pool, butterflies=1):
    """S1: the loop aligns whatever the DUT phase, 180 degrees included."""
    points = ((3.0, 180.0), (5.0, 135.0))
    worst, detail = convergence_errors(pool.map(converge, [(d, p, inject, eco) for d, p in points]))
    return outcome("phase", worst <= DELAY_TOLERANCE, detail)


def check_crossing(inject, eco, butterflies=1):
    """R1: a DUT delay next to a whole sample makes the loop cross it repeatedly."""
    case = gen_cases.case_whole(butterflies)
    if inject == "crossing":
        case.scenario.path_a.delay = 3.25
        case.scenario.path_b.delay = 5.75
    rows = chain.loop_trace(case.settings, stimulus.generate(case.scenario), eco=eco)
    counts = []
    for lane in ("lane_a", "lane_b"):
        whole = np.array([row[f"{lane}.delay"] >> 12 for row in rows])
        counts.append(int(np.count_nonzero(np.diff(whole[len(whole) // 2:]))))
    return outcome("crossing", min(counts) >= CROSSINGS,
                   f"integer-part changes in the second half: A {counts[0]}, B {counts[1]}")


def check_no_drift(inject, eco, butterflies=1):
    """S3: aligned constant-carrier pulses leave the delays where they started."""
    case = gen_cases.case_carrier(butterflies)
    if inject == "drift":
        case.scenario.path_a.sweep = 0.12
        case.scenario.path_a.delay += 0.2
    rows = chain.loop_trace(case.settings, stimulus.generate(case.scenario), eco=eco)
    start = (case.settings.delay_init_a, case.settings.delay_init_b)
    worst = []
    for index, lane in enumerate(("lane_a", "lane_b")):
        worst.append(max(abs(row[f"{lane}.delay"] - start[index]) for row in rows))
    return outcome("no_drift", max(worst) <= case.tolerance,
                   f"largest excursion A {worst[0]}, B {worst[1]} of {case.tolerance} (1/4096 sample)")


# ============================================================================
# Phase records
# ============================================================================

def record_track(results, settings, scenario, data, index):
    """Recorded phase of one path and the DUT's own phase, in turns from each record's word 0.

    Word i of a record averages the samples i D to i D + D - 1 after the
    record mark, and holds 2^20 per turn relative to word 0.
    """
    recorded = []
    ideal = []
    span = settings.decimation * chain.RECORD_WORDS
    for number, words in enumerate(results.records):
        values = np.array([signed16(word >> (16 * index)) for word in words], float) / 2 ** 20
        start = scenario.record_start + number * span
        phase = data["aligned_phase"][start:start + span, index].reshape(-1, settings.decimation)
        average = phase.mean(axis=1) / (2 * np.pi)
        recorded.append(values)
        ideal.append(average - average[0])
    return np.concatenate(recorded), np.concatenate(ideal)


def check_unwrap(inject, eco, butterflies=1):
    """R2, R3 and S2: the recorded phase follows the DUT through every gap."""
    details = []
    passed = True
    for name in ("gaps", "drift"):
        case = getattr(gen_cases, f"case_{name}")(butterflies)
        data = stimulus.generate(case.scenario)
        if inject == "unwrap" and name == "gaps":
            # Gate held on through the noise between pulses
            data["gate"][300:case.scenario.cycles - gen_cases.TAIL] = 1
        results = chain.run(case.settings, data, eco=eco)
        for index, path in enumerate("AB"):
            recorded, ideal = record_track(results, case.settings, case.scenario, data, index)
            error = float(np.abs(recorded - ideal).max())
            passed &= error < TRACK_LIMIT
            details.append(f"{name} {path}: {error * 360:.2f} deg")
    return outcome("unwrap", passed, "largest departure from the DUT phase " + ", ".join(details))


# ============================================================================
# Spectrum
# ============================================================================

def check_spectrum(inject, eco, butterflies=1):
    """R5: tones land on bins 256, 512 and 768, and an impulse pair gives a 512-word lag."""
    case = gen_cases.case_spectrum(butterflies)
    if inject == "tone":
        for path in (case.scenario.path_a, case.scenario.path_b):
            path.tones = [(f + 3 / 4096, a, o) for f, a, o in path.tones]
    data = stimulus.generate(case.scenario)
    results = chain.run(case.settings, data, eco=eco)
    if len(results.accumulators) < 2:
        return outcome("spectrum", False, f"{len(results.accumulators)} averages, at least 2 expected")

    # Impulse record: A times conjugate B advances by a quarter turn per bin
    re, im = results.accumulators[0]
    product = re.astype(float) + 1j * im.astype(float)
    advance = np.angle(product[2:258] * np.conj(product[1:257]))
    lag = float(np.median(advance)) / (np.pi / 2)

    # Tone record: the three strongest bins
    re, im = results.accumulators[-1]
    magnitude = np.abs(re.astype(float) + 1j * im.astype(float))
    magnitude[:8] = 0
    top = sorted(int(k) for k in np.argsort(magnitude)[-3:])
    passed = top == [256, 512, 768] and abs(lag - 1.0) < SLOPE_LIMIT
    return outcome("spectrum", passed, f"strongest bins {top}, impulse lag {lag:.3f} x 512 words")


# ============================================================================
# Generated cases
# ============================================================================

def check_determinism(inject, eco, butterflies=1):
    """Two runs of one case agree, so the model keeps no hidden state."""
    case = gen_cases.case_carrier(butterflies)
    data = stimulus.generate(case.scenario)
    first = chain.run(case.settings, data, eco=eco)
    if inject == "determinism":
        data["data"][1500:1510, 1] ^= 0x00400040
    second = chain.run(case.settings, data, eco=eco)
    same = (first.frames == second.frames and first.delay_a == second.delay_a
            and first.delay_b == second.delay_b and first.records == second.records)
    return outcome("determinism", same, "carrier case run twice")


def check_cases(inject, eco, pool, butterflies=1):
    """The committed bench cases are what the model writes now."""
    directory = ROOT / "tests" / "cases"
    if butterflies != 1:
        directory = directory / f"b{butterflies}"
    names = list(cases(eco, butterflies))
    outcomes = pool.map(functools.partial(gen_cases.simulate, eco=eco, butterflies=butterflies), names)
    header = gen_cases.header(butterflies, eco)
    stale = []
    with tempfile.TemporaryDirectory() as scratch:
        scratch = pathlib.Path(scratch)
        for name, case, data, results, problems in outcomes:
            if problems:
                stale.append(f"{name} ({'; '.join(problems)})")
                continue
            gen_cases.write_case(scratch, name, case, data, results, header)
        for written in sorted(scratch.iterdir()):
            committed = directory / written.name
            if inject == "cases" and written.name.endswith("_config.hex"):
                written.write_text(written.read_text().replace("expect RECORDS", "expect RECORDS "))
            if not committed.exists() or not filecmp.cmp(written, committed, shallow=False):
                stale.append(written.name)
    return outcome("cases", not stale, "stale: " + ", ".join(stale) if stale else f"{len(names)} cases current")


# ============================================================================
# Main
# ============================================================================

CHECKS = ("interpolator", "framing", "convergence", "phase", "crossing", "no_drift", "unwrap",
          "spectrum", "determinism", "cases")
INJECTIONS = ("interpolator", "framing", "delay", "crossing", "drift", "unwrap", "tone",
              "determinism", "cases")


def main():
    parser = argparse.ArgumentParser(description="Self-checks of the reference model chain.")
    parser.add_argument("--only", nargs="*", default=list(CHECKS), choices=CHECKS)
    parser.add_argument("--inject", choices=INJECTIONS,
                        help="corrupt one input, so that its check is seen to fail")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--eco", action="store_true",
                        help="the lanes of the ECO revision, and its own bench cases besides the others")
    parser.add_argument("--butterflies", type=int, default=1, choices=(1, 2, 3, 4),
                        help="the bench cases at this many butterfly units, in tests/cases/bN/")
    args = parser.parse_args()
    if args.eco and args.butterflies != 1:
        parser.error("the ECO revision is built at one butterfly unit")

    results = []
    with multiprocessing.Pool(max(1, min(args.jobs, 2))) as pool:
        for name in args.only:
            function = functools.partial(globals()[f"check_{name}"], butterflies=args.butterflies)
            if name in ("convergence", "phase", "cases"):
                results.append(function(args.inject, args.eco, pool))
            else:
                results.append(function(args.inject, args.eco))
            check, passed, detail = results[-1]
            print(f"{'PASS' if passed else 'FAIL'} {check:13s} {detail}", flush=True)

    failed = sum(1 for _, passed, _ in results if not passed)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
