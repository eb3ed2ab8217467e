#!/usr/bin/env python3
"""Estimator unit checks."""

import argparse
import math
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
BUILD = os.path.join(ROOT, "build", "estimator")
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "model"))
import estimator  # noqa: E402

RTL = [os.path.join(ROOT, "rtl", "top", name) for name in (
    "sfo_estimator.sv", "sfo_accumulator.sv", "sfo_solver.sv",
    "sfo_divider.sv")]
TESTBENCH = os.path.join(HERE, "tb_sfo_estimator.sv")


def run(args, **kwargs):
    print("  $ " + " ".join(args), flush=True)
    return subprocess.run(args, text=True, capture_output=True, **kwargs)


def step_lint():
    print("lint: RTL with all warnings", flush=True)
    if shutil.which("verilator") is None:
        print("FAIL verilator not found")
        return False
    result = run(["verilator", "--lint-only", "-Wall", "--top-module",
                  "sfo_estimator"] + RTL)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print("FAIL lint")
        return False
    print("  lint clean")
    return True


def step_widths():
    print("widths: register widths against the reachable magnitudes", flush=True)
    declared = {
        "s": estimator.S_BITS, "u": estimator.U_BITS, "v": estimator.V_BITS,
        "a": estimator.A_BITS, "b": estimator.B_BITS, "d": estimator.D_BITS,
        "ua": estimator.UA_BITS, "ub": estimator.UB_BITS,
        "va": estimator.VA_BITS, "p1": estimator.P1_BITS,
        "q2": estimator.Q2_BITS}
    good = True
    for name, bound in estimator.width_bounds().items():
        # a bound of exactly -2^(w-1) fits, so test the positive side loosely
        need = math.ceil(math.log2(bound)) + 1
        ok = declared[name] >= need
        good &= ok
        print(f"  {name:3s} bound 2^{math.log2(bound):6.3f} needs {need:2d} "
              f"bits, has {declared[name]:2d} {'ok' if ok else 'SHORT'}")
    if not good:
        print("FAIL widths")
    return good


def step_convergence():
    print("convergence: two Newton rounds from 0.3 samples and 300 ppm", flush=True)
    result = run([sys.executable, os.path.join(HERE, "check_convergence.py")])
    print(result.stdout.rstrip())
    if result.returncode != 0:
        print(result.stderr)
        print("FAIL convergence")
        return False
    return True


def step_build():
    print("build: testbench and RTL", flush=True)
    if shutil.which("verilator") is None:
        print("FAIL verilator not found")
        return False
    result = run(["verilator", "--binary", "--timing", "--assert", "-j", "2",
                  "-Mdir", os.path.join(BUILD, "obj"), "--top-module",
                  "tb_sfo_estimator", TESTBENCH] + RTL)
    if result.returncode != 0:
        print(result.stdout[-4000:] + result.stderr[-4000:])
        print("FAIL build")
        return False
    return True


def simulate(vectors, corrupt):
    args = [sys.executable, os.path.join(HERE, "gen_vectors.py"), vectors]
    if corrupt:
        args.append("--corrupt")
    result = run(args)
    print("  " + result.stdout.strip())
    if result.returncode != 0:
        print(result.stderr)
        return None
    result = run([os.path.join(BUILD, "obj", "Vtb_sfo_estimator"),
                  f"+vectors={vectors}"], timeout=600)
    return result


def step_simulate():
    print("simulate: bit-exact against the model", flush=True)
    result = simulate(os.path.join(BUILD, "vectors.txt"), False)
    if result is None:
        print("FAIL vector generation")
        return False
    lines = [line for line in result.stdout.splitlines()
             if not line.startswith("- ")]
    for line in lines:
        print("  " + line)
    passed = result.returncode == 0 and any(
        line.startswith("PASS") for line in lines)
    if not passed:
        print(result.stderr[-2000:])
        print("FAIL simulation")
    return passed


def step_self_test():
    print("self-test: one corrupted expected value must fail", flush=True)
    result = simulate(os.path.join(BUILD, "vectors_corrupt.txt"), True)
    if result is None:
        print("FAIL vector generation")
        return False
    failed = result.returncode != 0 and any(
        line.startswith("FAIL") for line in result.stdout.splitlines())
    for line in result.stdout.splitlines():
        if line.startswith("FAIL"):
            print("  " + line)
    if failed:
        print("  the testbench caught it")
    else:
        print("FAIL the testbench passed a corrupted expected value")
    return failed


def step_assertions():
    print("assertions: each must fire on its bad input", flush=True)
    idle = "E 0 0 0 0 0 0"
    full = "E 1 f 1 1 1 1"
    cases = {
        "lanes_in_step": ["R", "C", full, "E 1 1 1 1 1 1", idle, idle],
        "valid_inside_window": ["R", "C", full, "E 0 f 1 1 1 1", idle, idle],
        "sums_held_while_solving": ["R", "C"] + [full] * 8 + ["P"]
                                   + [full] * 8 + ["D"],
        "no_clear_at_snapshot": ["R", "C"] + [full] * 8 + [idle] * 4
                                + ["P", "C", "D"],
    }
    good = True
    for name, lines in cases.items():
        path = os.path.join(BUILD, f"assert_{name}.txt")
        with open(path, "w") as handle:
            handle.write("# generated by tests/estimator/run.py\n")
            handle.write("\n".join(lines) + "\nQ\n")
        result = run([os.path.join(BUILD, "obj", "Vtb_sfo_estimator"),
                      f"+vectors={path}"], timeout=60)
        output = result.stdout + result.stderr
        fired = result.returncode != 0 and name in output
        print(f"  {name}: {'fired' if fired else 'DID NOT FIRE'}")
        good &= fired
    if not good:
        print("FAIL an assertion missed its bad input")
    return good


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--skip-self-test", action="store_true")
    args = parser.parse_args()
    os.makedirs(BUILD, exist_ok=True)
    steps = [step_lint, step_widths, step_convergence, step_build,
             step_simulate]
    if not args.skip_self_test:
        steps += [step_self_test, step_assertions]
    for step in steps:
        if not step():
            print("estimator checks: FAIL")
            return 1
    print("estimator checks: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
