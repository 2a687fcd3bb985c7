#!/usr/bin/env python3
# ==============================================================================
# check_rates.py    Slow state rates against their exact integrals
# ==============================================================================

import argparse
import math
import sys

import bse_model as model

STEPS     = 65536
BASE      = 2.0
DRIFT     = 0.5
CELSIUS   = 16 * 4096
STEP_TIME = 5e-6

# Tolerance in LSB of the stored state, BASE + DRIFT * sqrt(drift). Each
# increment is rounded once at 2^-16 LSB, which adds at most 0.5 LSB over
# 65,536 steps, the final state is an integer (1 LSB), and the once-rounded
# intermediate products (IR0, W, u, m) take the last 0.5 LSB at the settings
# below. The dither sum over one full period is exact only for a constant
# increment. An increment that drifts by D units of 2^-16 LSB over the period
# aliases against the bit-reversed order, because each aligned block of 2^j
# steps covers the dither grid only at a spacing of 2^(16-j). The error grows
# as sqrt(D), and linear drifts from 1 to 65,536 units at random starts stayed
# within 0.5 * sqrt(D) LSB.


def tolerance(drift):
    return BASE + DRIFT * math.sqrt(drift)


# ------------------------------------------------------------------------------
# Rate cases
# ------------------------------------------------------------------------------

def charge_case(name, current):
    kq = 51242
    shift = 8
    start = 1 << 39
    rate = current * kq / 2 ** (shift + 16)
    hours = (2 ** 40) * STEP_TIME / (rate * 3600) if rate else 0
    return dict(name=name, current=current, kq=kq, config=dict(charge_shift=shift),
                charge=start, state="charge", exact=start - STEPS * rate, drift=0,
                note="%.1f h to empty at this rate" % hours)


def vrc_case():
    factor, shift = 1074, 15
    start = 256000
    step_rate = factor / 2 ** (shift + 16)
    exact = start * math.exp(STEPS * math.log1p(-step_rate))
    return dict(name="Vrc, 10 s, 100 mV", current=0, config=dict(rc_factor=factor, rc_shift=shift),
                vrc=start, state="vrc", exact=exact, drift=step_rate * abs(exact - start) * 65536,
                note="time constant %.3f s" % (STEP_TIME / step_rate))


def hyst_case(name, current, rate, shift):
    bound = 300
    target = -16 * bound
    # m is rounded once per step; its resolution is a coefficient limit, not an integration error
    fraction = min(1 << 23, model.rnd(abs(current) * rate, shift)) / 2 ** 23
    exact = target + (0 - target) * math.exp(STEPS * math.log1p(-fraction))
    return dict(name=name, current=current, bound=bound,
                config=dict(hyst_rate=rate, hyst_shift=shift), state="hyst", exact=exact,
                drift=fraction * abs(exact) * 65536,
                note="time constant %.3f s, m = %d" % (STEP_TIME / fraction,
                                                      min(1 << 23, model.rnd(abs(current) * rate, shift))))


def heat_case():
    current, r0 = 500000, 1049
    coef, shift = 6149, 20
    power = current * (current * r0 / 2 ** 20) / 2 ** 12
    step_rate = power * coef / 2 ** shift / 2 ** 16
    start = 25 * CELSIUS
    return dict(name="T, heating 1 C/min", current=current, r0=r0,
                config=dict(heat_coef=coef, heat_shift=shift, ambient=25 * 16),
                temperature=start, state="temperature", exact=start + STEPS * step_rate, drift=0,
                note="%.4f C/min" % (step_rate / CELSIUS * 60 / STEP_TIME))


CASES = [
    charge_case("charge, C/10 of 50 Ah", 50000),
    charge_case("charge, C/100 of 50 Ah", 5000),
    vrc_case(),
    hyst_case("h, 1 s", 500000, 45036, 29),
    hyst_case("h, 10 s", 500000, 17180, 31),
    heat_case(),
]


# ------------------------------------------------------------------------------
# Run one cell
# ------------------------------------------------------------------------------

def run(case, dither):
    memory = [0] * model.WORDS
    for address in range(model.CURVE_BASE, model.WORDS):
        memory[address] = model.pack_curve(37000, case.get("r0", 1049), 1049, case.get("bound", 0))
    config = model.Config(**case["config"])
    state = model.pack_state(case.get("charge", 1 << 39), case.get("vrc", 0))
    second = model.pack_second(0, case.get("temperature", 25 * CELSIUS), case.get("kq", 0), 0)
    currents = [case["current"], 0, 0, 0]

    for step in range(STEPS):
        own = model.t16(second)
        result = model.cell_update(state, second, memory, currents, False, own, own,
                                   model.bitreverse16(step) if dither else 0, config)
        state, second = result.state, result.second

    charge, vrc = model.unpack_state(state)
    hyst, temperature, _, _ = model.unpack_second(second)
    return dict(charge=charge, vrc=vrc, hyst=hyst, temperature=temperature)[case["state"]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--no-dither", action="store_true",
                        help="hold the dither at zero, to see the check fail")
    arguments = parser.parse_args()

    failures = 0
    print("%-24s %14s %18s %10s %10s" % ("case", "model", "exact", "error", "tolerance"))
    for case in CASES:
        final = run(case, not arguments.no_dither)
        error = final - case["exact"]
        limit = tolerance(case["drift"])
        verdict = "ok" if abs(error) <= limit else "FAIL"
        failures += verdict != "ok"
        print("%-24s %14d %18.3f %10.3f %10.3f  %-4s %s" % (case["name"], final, case["exact"],
                                                           error, limit, verdict, case["note"]))
    print("%d of %d cases beyond tolerance over %d steps" % (failures, len(CASES), STEPS))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
