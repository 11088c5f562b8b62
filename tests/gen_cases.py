#!/usr/bin/env python3
# Gavle-LDPC test-case generator

import argparse
import os
import sys
from dataclasses import dataclass
from pathlib import Path

# Keep numpy to one BLAS thread, since nothing here uses BLAS.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.case_files import decision_lines, llr_lines  # noqa: E402
from model.channel import LLR_SCALE, channel_llr, noise_sigma, noiseless_llr, virus_llr  # noqa: E402
from model.ldpc_code import (CODE_BITS, INFO_BITS, LAYERS, PART_COLUMNS, PARTITIONS, SLOTS, Z,  # noqa: E402
                             Code, Encoder, default_code, default_encoder, schedule_entry, slot_column,
                             shift_of)
from model import ldpc_model  # noqa: E402
from model.ldpc_model import DEFAULT_ORDER, Decoder  # noqa: E402

HAZARD_ORDER = (0, 6, 12, 18, 3, 9, 15, 1, 7, 13, 19, 4, 10, 16, 2, 8, 14, 20, 5, 11, 17)
NEAR_HAZARD_ORDER = (0, 1, 6, 2, 3, 4, 5, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20)
# Layer 10 comes first and shares columns with layer 18, two places before it in the previous iteration.
SPECULATION_ORDER = (10, 1, 2, 3, 4, 5, 6, 7, 8, 9, 11, 12, 13, 14, 15, 16, 17, 19, 20, 18, 0)
HIGH_EBN0 = 6.0
MID_EBN0 = 4.25
LOW_EBN0 = 3.75
SEARCH_ATTEMPTS = 200
FLAT_LLR = 5

# Schedule entries rewritten through SCHED as (partition, layer, slot, local column, shift, bits 31:14). Local
# column 0 of partition 0 replaces slot 1 in layers 1 to 4, so it has seven edges and consecutive layers share
# it. Seven messages of up to 31 carry its posteriors past 127, and the shifts cover all three residues.
HEAVY_COLUMN = ((0, 1, 1, 0, 18, 0x2a5a5), (0, 2, 1, 0, 25, 0x15a5a), (0, 3, 1, 0, 32, 0x3c3c3),
                (0, 4, 1, 0, 39, 0x0f0f0))

# Local column 19 of partition 3 replaces slot 2 of layer 0. Layer 19 holds that column in slot 0, so layer 0
# shares it with the layer two places before it in the previous iteration.
SPECULATION_COLUMN = ((3, 0, 2, 19, 57, 0x0c3a5),)


@dataclass
class Case:
    name: str
    codewords: int
    limit: int
    early_termination: bool
    order: tuple
    source: str
    seed: int
    ebn0: float | None = None
    purpose: str = ""
    schedule: tuple = ()


CASES = [
    Case("snr_high", 4, 30, True, DEFAULT_ORDER, "awgn", 101, HIGH_EBN0,
         "few channel errors, decoded in 1 to 3 iterations"),
    Case("snr_mid", 4, 30, True, DEFAULT_ORDER, "awgn", 203, MID_EBN0,
         "moderate noise, decoded in 5 to 15 iterations"),
    Case("snr_low", 2, 30, True, DEFAULT_ORDER, "awgn", 303, LOW_EBN0,
         "heavy noise, at least one codeword fails to converge in 30 iterations"),
    Case("hazard_order", 2, 30, True, HAZARD_ORDER, "awgn", 410, MID_EBN0,
         "consecutive layers share columns, so phase-1 issue is held for hazards"),
    Case("limit_et_off", 2, 4, False, DEFAULT_ORDER, "awgn", 505, MID_EBN0,
         "early termination off, stops at the limit of 4 iterations"),
    Case("virus", 3, 30, False, DEFAULT_ORDER, "virus", 606, None,
         "random signs at full scale for 30 iterations, the worst-case switching load"),
    Case("virus_one", 1, 1, False, DEFAULT_ORDER, "virus", 707, None,
         "one iteration of random full-scale LLRs, gives the one-iteration decode time"),
    Case("et_stop", 2, 30, True, DEFAULT_ORDER, "search", 808, HIGH_EBN0,
         "early termination after exactly 2 iterations"),
    Case("noiseless", 2, 30, True, DEFAULT_ORDER, "noiseless", 909, None,
         "no noise, LLR +-31 by bit value, converges in iteration 1"),
    Case("message_cap", 1, 30, True, DEFAULT_ORDER, "cap_search", 1010, MID_EBN0,
         "converges with messages capped at 31 but decodes differently with a cap of 63"),
    Case("near_hazard", 1, 30, True, NEAR_HAZARD_ORDER, "awgn", 1212, MID_EBN0,
         "layer 6 two places after layer 0, which shares columns with it, so its hold is short"),
    Case("heavy_column", 1, 30, True, DEFAULT_ORDER, "awgn", 1111, MID_EBN0,
         "SCHED writes in sched.hex give a column seven edges, so posteriors reach the clamp at 127",
         HEAVY_COLUMN),
    Case("speculation_order", 2, 4, True, SPECULATION_ORDER, "flat", 1313, HIGH_EBN0,
         "layer 10 opens each iteration and waits for a column of layer 18, first while every LLR at +5 converges "
         "in iteration 1, then with a noisy codeword"),
    Case("speculation_schedule", 2, 4, True, DEFAULT_ORDER, "flat", 1414, HIGH_EBN0,
         "the SCHED write in sched.hex gives layer 0 a column of layer 19, which layer 0 waits for while every LLR "
         "at +5 converges in iteration 1, then a noisy codeword",
         SPECULATION_COLUMN),
]


def describe(case):
    text = case.purpose
    if case.ebn0 is not None:
        text += f" (Eb/N0 {case.ebn0:.2f} dB, sigma {noise_sigma(case.ebn0):.4f})"
    return text


def scheduled_code(changes):
    """The default code with some schedule entries replaced."""
    code = Code()
    for partition, layer, slot, local, shift, _ in changes:
        edge = SLOTS * partition + slot
        code.column[layer, edge] = PART_COLUMNS * partition + local
        code.shift[layer, edge] = shift
        if len(set(code.column[layer, SLOTS * partition:SLOTS * (partition + 1)])) != SLOTS:
            raise ValueError(f"partition {partition} layer {layer} would hold column {local} twice")
    rows = np.arange(Z)
    code.bit_index = Z * code.column[:, None, :] + (rows[None, :, None] + code.shift[:, None, :]) % Z
    return code


def sched_lines(changes):
    """SCHED node words of the writes: write flag, partition, address and entry."""
    lines = []
    for partition, layer, slot, local, shift, upper in changes:
        entry = upper << 14 | shift << 6 | local
        lines.append(f"{1 << 43 | partition << 40 | (layer * 8 + slot) << 32 | entry:011x}")
    return lines


def clamp_acts(decoder, llr, case):
    """True when a posterior limit far above 127 leaves other posteriors."""
    kept = ldpc_model.POSTERIOR_LIMIT
    ldpc_model.POSTERIOR_LIMIT = 1 << 20
    try:
        wide = decoder.decode(llr, case.limit, case.early_termination, case.order)
    finally:
        ldpc_model.POSTERIOR_LIMIT = kept
    clamped = decoder.decode(llr, case.limit, case.early_termination, case.order)
    return not np.array_equal(wide.posterior, clamped.posterior)


def decision_key(result):
    return (result.hard.tobytes(), result.iterations, result.converged)


def result_with_cap(decoder, llr, case, cap):
    """Decisions and status of a decode with another message cap."""
    kept = ldpc_model.MESSAGE_LIMIT
    ldpc_model.MESSAGE_LIMIT = cap
    try:
        result = decoder.decode(llr, case.limit, case.early_termination, case.order)
    finally:
        ldpc_model.MESSAGE_LIMIT = kept
    return decision_key(result)


def make_codewords(case, encoder, decoder):
    """Channel words of a case as (codeword or None, LLRs, decode result)."""
    rng = np.random.default_rng(case.seed)
    words = []
    attempts = 0
    while len(words) < case.codewords:
        if case.source == "virus":
            codeword = None
            llr = virus_llr(rng)
        elif case.source == "flat" and not words:
            codeword = np.zeros(CODE_BITS, dtype=np.uint8)
            llr = np.full(CODE_BITS, FLAT_LLR, dtype=np.int32)
        else:
            codeword = encoder.codeword(rng)
            if case.source == "noiseless":
                llr = noiseless_llr(codeword)
            else:
                llr = channel_llr(codeword, noise_sigma(case.ebn0), rng)

        result = decoder.decode(llr, case.limit, case.early_termination, case.order, count=len(words))

        # keep only words that the message cap of 31 decides
        if case.source == "cap_search":
            attempts += 1
            if attempts > SEARCH_ATTEMPTS:
                raise RuntimeError(f"{case.name}: no codeword told the caps apart in {SEARCH_ATTEMPTS} tries")
            if not result.converged or result_with_cap(decoder, llr, case, 63) == decision_key(result):
                continue

        # keep only words that stop after exactly two iterations
        if case.source == "search":
            attempts += 1
            if attempts > SEARCH_ATTEMPTS:
                raise RuntimeError(f"{case.name}: no codeword stopped after 2 iterations in {SEARCH_ATTEMPTS} tries")
            if not (result.converged and result.iterations == 2):
                continue
        words.append((codeword, llr, result))
    return words


def check_case(case, rows):
    """Return a list of reasons why the case misses its purpose."""
    problems = []
    converged = [row["converged"] for row in rows]
    iterations = [row["iterations"] for row in rows]
    clean = all(row["decoded_errors"] == 0 for row in rows)
    if case.name == "snr_high" and not (all(converged) and clean and all(1 <= n <= 3 for n in iterations)):
        problems.append(f"expected 1 to 3 iterations with no errors, got {iterations}")
    if case.name == "snr_mid" and not (all(converged) and clean and all(5 <= n <= 15 for n in iterations)):
        problems.append(f"expected 5 to 15 iterations with no errors, got {iterations}")
    if case.name == "snr_low" and all(converged):
        problems.append("every codeword converged")
    if case.name in ("hazard_order", "near_hazard") and not (all(converged) and clean):
        problems.append(f"expected convergence without errors, got {iterations}")
    if case.name in ("limit_et_off", "virus", "virus_one") and set(iterations) != {case.limit}:
        problems.append(f"expected {case.limit} iterations, got {iterations}")
    if case.name == "et_stop" and not (all(converged) and clean and set(iterations) == {2}):
        problems.append(f"expected a clean stop after 2 iterations, got {iterations}")
    if case.name in ("message_cap", "heavy_column") and not (all(converged) and clean):
        problems.append(f"expected convergence without errors, got {iterations}")
    if case.name == "noiseless" and not (all(converged) and clean and set(iterations) == {1}):
        problems.append(f"expected a clean stop after 1 iteration, got {iterations}")
    if case.source == "flat" and not (all(converged) and clean and iterations[0] == 1):
        problems.append(f"expected convergence without errors, the first codeword in 1 iteration, got {iterations}")
    return problems


def write_file(path, lines):
    path.write_text("".join(line + "\n" for line in lines))
    print(f"  wrote {path} ({len(lines)} lines, {path.stat().st_size} bytes)")


def schedule_lines():
    lines = ["# partition layer slot address column local shift entry"]
    for partition in range(PARTITIONS):
        for layer in range(LAYERS):
            for slot in range(SLOTS):
                column = slot_column(partition, layer, slot)
                lines.append(f"{partition} {layer:2d} {slot} {layer * 8 + slot:3d} {column:3d} "
                             f"{column - 42 * partition:2d} {shift_of(column, slot // 2):3d} "
                             f"{schedule_entry(partition, layer, slot):08x}")
    return lines


def generate(output):
    output = Path(output)
    output.mkdir(parents=True, exist_ok=True)
    print("building the encoder", flush=True)
    default = (default_encoder(), Decoder(default_code()))
    print(f"  rank {default[0].rank}, {'systematic' if default[0].systematic else 'null-space'} encoding")

    table = []
    failures = []
    case_lines = ["# name codewords limit early_termination order[21] purpose"]
    for case in CASES:
        print(f"case {case.name}", flush=True)
        folder = output / case.name
        folder.mkdir(exist_ok=True)
        encoder, decoder = default
        if case.schedule:
            code = scheduled_code(case.schedule)
            encoder, decoder = Encoder(code), Decoder(code)
            print(f"  {len(case.schedule)} schedule entries changed, rank {encoder.rank}")
        words = make_codewords(case, encoder, decoder)

        llr_text, decision_text, status_text = [], [], []
        summary = ["# codeword iterations converged status channel_errors decoded_errors"]
        rows = []
        for number, (codeword, llr, result) in enumerate(words):
            if codeword is not None and not decoder.code.is_codeword(codeword):
                raise RuntimeError(f"{case.name}: codeword {number} fails H c = 0")
            llr_text += llr_lines(llr)
            decision_text += decision_lines(result.decisions)
            status_text.append(f"{result.status:04x}")
            if codeword is None:
                channel_errors = decoded_errors = "-"
            else:
                channel_errors = int(((llr < 0) != codeword).sum())
                decoded_errors = int((result.hard != codeword).sum())
            row = {"case": case.name, "codeword": number, "iterations": result.iterations,
                   "converged": result.converged, "status": result.status,
                   "channel_errors": channel_errors, "decoded_errors": decoded_errors}
            rows.append(row)
            summary.append(f"{number} {result.iterations} {int(result.converged)} {result.status:04x} "
                           f"{channel_errors} {decoded_errors}")

        write_file(folder / "llr.hex", llr_text)
        write_file(folder / "dec.hex", decision_text)
        write_file(folder / "status.hex", status_text)
        write_file(folder / "summary.txt", summary)
        if case.schedule:
            write_file(folder / "sched.hex", sched_lines(case.schedule))
            if case.name == "heavy_column" and not all(clamp_acts(decoder, llr, case) for _, llr, _ in words):
                failures.append(f"{case.name}: the posterior clamp does not act")
        case_lines.append(f"{case.name} {case.codewords} {case.limit} {int(case.early_termination)} "
                          f"{' '.join(map(str, case.order))} {describe(case)}")
        table += rows
        failures += [f"{case.name}: {problem}" for problem in check_case(case, rows)]

    write_file(output / "cases.txt", case_lines)
    write_file(output / "schedule.txt", schedule_lines())

    print()
    print(f"{'case':<20} {'codeword':>8} {'iterations':>10} {'converged':>9} {'status':>6} "
          f"{'channel errors':>14} {'decoded errors':>14}")
    for row in table:
        print(f"{row['case']:<20} {row['codeword']:>8} {row['iterations']:>10} {str(row['converged']):>9} "
              f"{format(row['status'], '04x'):>6} {str(row['channel_errors']):>14} {str(row['decoded_errors']):>14}")
    print(f"LLR scale {LLR_SCALE} steps per unit LLR, {CODE_BITS} code bits, {INFO_BITS} information bits")

    for failure in failures:
        print(f"FAIL {failure}")
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Generate the Gavle-LDPC test cases.")
    parser.add_argument("--output", default=str(ROOT / "tests" / "cases"), help="case folder (default tests/cases)")
    arguments = parser.parse_args()
    return 0 if generate(arguments.output) else 1


if __name__ == "__main__":
    sys.exit(main())
