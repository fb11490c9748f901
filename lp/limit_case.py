#!/usr/bin/env python3
# Case limit_edge of the testbench, written by the reference model of a patched copy

import argparse
import os
import sys

FULL_POWER = (1 << 32) - 1
LOOSE = 0xFFFF
TIGHT = 0
CLOSES = (200, 1100)


def limit_edge(cases, model, iterations, evm2, powers):
    """Two carriers whose second update compares err_c with lim_c at the edge:
    carrier 0 with lim_0 just at or above err_0, and carrier 1 with EVM2 0 and
    err_1 below the full-scale power."""
    case = cases.Case("limit_edge", 107)
    pulses = cases.synthetic_pulses()
    case.configure(cases.THRESHOLD, {0: (evm2, cases.STEP, cases.WMIN, cases.WMAX),
                                     1: (TIGHT, cases.STEP, cases.WMIN, cases.WMAX)})
    case.read(model.REG_ID)
    case.load(0, pulses[0])
    case.load(1, pulses[1])
    count = 1000 + cases.extra(iterations)
    case.stream(5, count)
    case.noise(0, count, cases.NOISE)
    cases.close_interval(case, CLOSES[0])
    cases.sprinkle(case, cases.frame_at(case, 420), count - 30, (12, 30))

    case.report(0, powers[0], CLOSES[1] - 1)
    case.close(1, powers[1], CLOSES[1])
    for address in (model.REG_WEIGHT, model.REG_WEIGHT + 1, model.REG_POWER, model.REG_POWER + 1):
        case.read(address, 1500 if address == model.REG_WEIGHT else 0)
    return case


def main():
    parser = argparse.ArgumentParser(description="Write the case limit_edge from the reference model.")
    parser.add_argument("--model", required=True, help="folder of cfr_model.py and gen_cases.py")
    parser.add_argument("--iterations", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sys.path.insert(0, os.path.abspath(args.model))
    import cfr_model as model
    import gen_cases as cases

    # The first update sees no error, because every gain is 0 until a build,
    # so it raises both weights whatever the limits are. The errors of the
    # second update therefore do not depend on its own limits, and a first
    # run gives them.
    trial = limit_edge(cases, model, args.iterations, LOOSE, (cases.POWER, cases.POWER))
    result = model.run(trial.stimulus(), args.iterations)
    errors = [u for u in result.updates if not u.skipped][1].errors
    if errors[0] <= 0 or not 0 < errors[1] <= FULL_POWER:
        raise SystemExit(f"limit_edge: errors {errors[0]} and {errors[1]} leave no edge to test")

    # A bit k of EVM2_0 stuck at 0 lowers lim_0 by 2^k P_0, which turns the
    # step round when lim_0 - err_0 < 2^k P_0. P_0 is the least power whose
    # limit reaches err_0, and EVM2_0 the value for which that holds for the
    # most bits.
    best = None
    for evm2 in range(1, 1 << 16):
        power = -(-errors[0] // evm2)
        if power > FULL_POWER:
            continue
        margin = evm2 * power - errors[0]
        caught = [k for k in range(16) if evm2 >> k & 1 and (1 << k) * power > margin]
        if best is None or (len(caught), evm2) > (len(best[2]), best[0]):
            best = (evm2, power, caught)
    evm2, power, caught = best
    powers = (power, FULL_POWER)
    case = limit_edge(cases, model, args.iterations, evm2, powers)
    stimulus = case.stimulus()
    result = model.run(stimulus, args.iterations)
    update = [u for u in result.updates if not u.skipped][1]
    problems = cases.check(case, stimulus, result, args.iterations)
    if update.errors != errors:
        problems.append((None, "the errors of the second update moved with its limits"))
    for _, text in problems:
        print(f"limit_edge: {text}")
    if problems:
        return 1

    cases.write_case(case, stimulus, result, args.iterations, os.path.join(args.out, "limit_edge"))
    print(f"limit_edge: err_0 = {errors[0]}, EVM2_0 = {evm2:#06x}, P_0 = {power}, "
          f"lim_0 - err_0 = {evm2 * power - errors[0]}, EVM2_0 bits {', '.join(map(str, caught))} "
          f"each lower the weight when stuck at 0")
    print(f"limit_edge: err_1 = {errors[1]}, EVM2_1 = 0, P_1 = {FULL_POWER}, "
          f"every EVM2_1 bit raises the weight when stuck at 1")
    return 0


if __name__ == "__main__":
    sys.exit(main())
