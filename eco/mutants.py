#!/usr/bin/env python3
# ============================================================================
# mutants.py: mutants of the changed logic against the bench
# ============================================================================

import argparse
import json
import os
import shutil
import subprocess
import sys
import tempfile

# Each mutant replaces one text of the patched RTL, or several in one file,
# and each text must occur exactly once. A list covers every new or changed
# line of its change.

# ----------------------------------------------------------------------------
# Release 1.1: SYNC.skip
# ----------------------------------------------------------------------------

MUTANTS = [
    ("first_end_low", "rtl/rcd_descr.sv",
     "assign first_end = 5'd15 + {1'b0, skip};", "assign first_end = 5'd14 + {1'b0, skip};"),
    ("first_end_high", "rtl/rcd_descr.sv",
     "assign first_end = 5'd15 + {1'b0, skip};", "assign first_end = 5'd16 + {1'b0, skip};"),
    ("skip_ignored", "rtl/rcd_descr.sv",
     "assign first_end = 5'd15 + {1'b0, skip};", "assign first_end = 5'd15;"),
    ("early_as_late", "rtl/rcd_descr.sv",
     "assign seen_early = {count, 1'b0} >= first_end;", "assign seen_early = {count, 1'b1} >= first_end;"),
    ("late_as_early", "rtl/rcd_descr.sv",
     "assign seen_late = {count, 1'b1} >= first_end;", "assign seen_late = {count, 1'b0} >= first_end;"),
    ("count_stops_at_8", "rtl/rcd_descr.sv",
     "count + {3'd0, !(&count)}", "count + {3'd0, !count[3]}"),
    ("count_stops_at_14", "rtl/rcd_descr.sv",
     "count + {3'd0, !(&count)}", "count + {3'd0, count != 4'd14}"),
    ("copy_stuck", "rtl/rcd_descr.sv",
     "skip <= skip_cfg;", "skip <= 4'd0;"),
    ("copy_bit_swap", "rtl/rcd_descr.sv",
     "skip <= skip_cfg;", "skip <= {skip_cfg[3:2], skip_cfg[0], skip_cfg[1]};"),
    ("reset_value", "rtl/rcd_csr.sv",
     "skip_cfg <= 4'd0;", "skip_cfg <= 4'd1;"),
    ("write_lane_1", "rtl/rcd_csr.sv",
     "(wr_word == SYNC_WORD) & wr_strb[2];", "(wr_word == SYNC_WORD) & wr_strb[1];"),
    ("write_any_word", "rtl/rcd_csr.sv",
     "assign sync_skip_write = wr_en & (wr_word == SYNC_WORD) & wr_strb[2];",
     "assign sync_skip_write = wr_en & wr_strb[2];"),
    ("write_data_shift", "rtl/rcd_csr.sv",
     "skip_cfg <= wr_data[19:16];", "skip_cfg <= wr_data[18:15];"),
    ("no_load_strobe", "rtl/rcd_csr.sv",
     "sync_high_write | sync_skip_write;", "sync_high_write;"),
    ("read_back_missing", "rtl/rcd_csr.sv",
     "{12'b0, skip_cfg, sync_cfg}", "{16'b0, sync_cfg}"),
    ("strobe_2_dropped", "rtl/rcd_axi.sv",
     "w_strb <= s_axi_wstrb[2:0];", "w_strb <= {1'b0, s_axi_wstrb[1:0]};"),
    ("lane_2_bit_swap", "rtl/rcd_axi.sv",
     "w_data <= s_axi_wdata[19:0];", "w_data <= {s_axi_wdata[18], s_axi_wdata[19], s_axi_wdata[17:0]};"),
]

# ----------------------------------------------------------------------------
# Release 1.3: STATUS.sync_found and ID revision 3
# ----------------------------------------------------------------------------

FLAG_NEXT   = "sync_found     <= sync_event | (sync_found & !clear_pulse);"
FLAG_DECL   = "logic        sync_found;"
STATUS_READ = "assign status_read = core_rst_n ? {29'b0, sync_found, freq_saturated, eq_saturated} : 32'b0;"
EVENT       = "assign sync_event = bits_valid && (match_early || match_late);"

MUTANTS_1_3 = [
    ("id_revision_2", "rtl/rcd_csr.sv",
     "8'(EQ_TAPS), 8'h03}", "8'(EQ_TAPS), 8'h02}"),
    ("id_revision_1", "rtl/rcd_csr.sv",
     "8'(EQ_TAPS), 8'h03}", "8'(EQ_TAPS), 8'h01}"),
    ("flag_reset_value", "rtl/rcd_csr.sv",
     "sync_found     <= 1'b0;", "sync_found     <= 1'b1;"),
    ("flag_reset_lost", "rtl/rcd_csr.sv",
     "      sync_found     <= 1'b0;\n", ""),
    ("flag_no_set", "rtl/rcd_csr.sv",
     FLAG_NEXT, "sync_found     <= sync_found & !clear_pulse;"),
    ("flag_no_hold", "rtl/rcd_csr.sv",
     FLAG_NEXT, "sync_found     <= sync_event;"),
    ("flag_no_clear", "rtl/rcd_csr.sv",
     FLAG_NEXT, "sync_found     <= sync_event | sync_found;"),
    ("flag_clear_wins", "rtl/rcd_csr.sv",
     FLAG_NEXT, "sync_found     <= (sync_event | sync_found) & !clear_pulse;"),
    ("flag_clear_inverted", "rtl/rcd_csr.sv",
     FLAG_NEXT, "sync_found     <= sync_event | (sync_found & clear_pulse);"),
    ("flag_restart_clears", "rtl/rcd_csr.sv",
     FLAG_NEXT, "sync_found     <= sync_event | (sync_found & !clear_pulse & !restart_pulse);"),
    ("flag_set_late", "rtl/rcd_csr.sv", [
        (FLAG_DECL, FLAG_DECL + "\n  logic        sync_late;"),
        (FLAG_NEXT, "sync_found     <= sync_late | (sync_found & !clear_pulse);\n"
                    "      sync_late      <= sync_event;")]),
    ("flag_clear_late", "rtl/rcd_csr.sv", [
        (FLAG_DECL, FLAG_DECL + "\n  logic        clear_late;"),
        (FLAG_NEXT, "sync_found     <= sync_event | (sync_found & !clear_late);\n"
                    "      clear_late     <= clear_pulse;")]),
    ("status_bit_3", "rtl/rcd_csr.sv",
     STATUS_READ, "assign status_read = core_rst_n ? {28'b0, sync_found, 1'b0, freq_saturated, eq_saturated} : 32'b0;"),
    ("status_bit_swap", "rtl/rcd_csr.sv",
     STATUS_READ, "assign status_read = core_rst_n ? {29'b0, freq_saturated, sync_found, eq_saturated} : 32'b0;"),
    ("status_ungated", "rtl/rcd_csr.sv",
     STATUS_READ, "assign status_read = {29'b0, sync_found, 2'b0} | (core_rst_n ? {30'b0, freq_saturated, eq_saturated} : 32'b0);"),
    ("event_no_valid", "rtl/rcd_descr.sv",
     EVENT, "assign sync_event = match_early || match_late;"),
    ("event_no_early", "rtl/rcd_descr.sv",
     EVENT, "assign sync_event = bits_valid && match_late;"),
    ("event_no_late", "rtl/rcd_descr.sv",
     EVENT, "assign sync_event = bits_valid && match_early;"),
    ("event_after_match", "rtl/rcd_descr.sv",
     EVENT, "assign sync_event = bits_valid && !searching;"),
    ("port_descr_open", "rtl/rcd.sv",
     ".sync_event (sync_event)", ".sync_event ()"),
    ("port_nrz_valid_open", "rtl/rcd.sv",
     ".nrz_valid  (nrz_valid),", ".nrz_valid  (),"),
    ("port_csr_tied", "rtl/rcd.sv",
     ".sync_event      (sync_event),", ".sync_event      (1'b0),"),
    ("port_csr_eq_event", "rtl/rcd.sv",
     ".sync_event      (sync_event),", ".sync_event      (eq_sat_event),"),
]

# ----------------------------------------------------------------------------
# Release 1.4: ID revision 4
# ----------------------------------------------------------------------------

ID_FIELDS = "{16'h5243, 8'(EQ_TAPS), 8'h04}"

MUTANTS_1_4 = [
    ("id_revision_3", "rtl/rcd_csr.sv", ID_FIELDS, "{16'h5243, 8'(EQ_TAPS), 8'h03}"),
    ("id_revision_5", "rtl/rcd_csr.sv", ID_FIELDS, "{16'h5243, 8'(EQ_TAPS), 8'h05}"),
] + [
    (f"id_revision_bit_{bit}", "rtl/rcd_csr.sv", ID_FIELDS, f"{{16'h5243, 8'(EQ_TAPS), 8'h{0x04 ^ (1 << bit):02x}}}")
    for bit in range(1, 8)
] + [
    ("id_lanes_swapped", "rtl/rcd_csr.sv", ID_FIELDS, "{16'h5243, 8'h04, 8'(EQ_TAPS)}"),
    ("id_revision_in_byte_3", "rtl/rcd_csr.sv", ID_FIELDS, "{8'h04, 8'h43, 8'(EQ_TAPS), 8'h52}"),
]

# ----------------------------------------------------------------------------
# Release 1.5: clock gate of each path memory bank
# ----------------------------------------------------------------------------

BANK_ENABLE = "      .en      (bank_enable),\n      .scan_en (scan_en),"
BANK_CLOCK  = "      .clk   (bank_clk),"
BANK_CE     = "assign bank_enable = core_rst_n && phase != 2'(b + 2);"

MUTANTS_1_5 = [
    ("ram_clock_ungated", "rtl/rcd_pm.sv", BANK_CLOCK, "      .clk   (clk),"),
    ("gate_always_on", "rtl/rcd_pm.sv", BANK_ENABLE, "      .en      (1'b1),\n      .scan_en (scan_en),"),
    ("gate_always_off", "rtl/rcd_pm.sv", BANK_ENABLE, "      .en      (1'b0),\n      .scan_en (scan_en),"),
    ("gate_inverted", "rtl/rcd_pm.sv", BANK_ENABLE, "      .en      (!bank_enable),\n      .scan_en (scan_en),"),
    ("gate_on_in_reset", "rtl/rcd_pm.sv", BANK_ENABLE,
     "      .en      (bank_enable || !core_rst_n),\n      .scan_en (scan_en),"),
    ("gate_reset_only", "rtl/rcd_pm.sv", BANK_ENABLE, "      .en      (core_rst_n),\n      .scan_en (scan_en),"),
    ("gate_write_only", "rtl/rcd_pm.sv", BANK_ENABLE, "      .en      (bank_write),\n      .scan_en (scan_en),"),
    ("gate_idle_phase_wrong", "rtl/rcd_pm.sv", BANK_ENABLE,
     "      .en      (core_rst_n && phase != 2'(b + 1)),\n      .scan_en (scan_en),"),
    ("gate_drops_write_word_5", "rtl/rcd_pm.sv", BANK_ENABLE,
     "      .en      (bank_enable && !(bank_write && address == 5'd5)),\n      .scan_en (scan_en),"),
    ("gate_drops_read_word_5", "rtl/rcd_pm.sv", BANK_ENABLE,
     "      .en      (bank_enable && !(!bank_write && address == 5'd5)),\n      .scan_en (scan_en),"),
    ("gate_scan_always_on", "rtl/rcd_pm.sv", BANK_ENABLE, "      .en      (bank_enable),\n      .scan_en (1'b1),"),
    ("gate_scan_tied_low", "rtl/rcd_pm.sv", BANK_ENABLE, "      .en      (bank_enable),\n      .scan_en (1'b0),"),
]

# Bank clock check: each mutant must stop a run with the check's message
MUTANTS_BANK_CHECK = [
    ("bank_clock_running", "rtl/rcd_pm.sv", BANK_ENABLE, "      .en      (1'b1),\n      .scan_en (scan_en),"),
    ("bank_clock_stops_in_write", "rtl/rcd_pm.sv", BANK_ENABLE,
     "      .en      (bank_enable && !(phase == 2'(b) && address == 5'd5)),\n      .scan_en (scan_en),"),
    ("bank_enabled_when_held", "rtl/rcd_pm.sv", BANK_CE, "assign bank_enable = core_rst_n;"),
    ("bank_enabled_in_reset", "rtl/rcd_pm.sv", BANK_CE, "assign bank_enable = phase != 2'(b + 2);"),
]

LISTS = {"1.1": MUTANTS, "1.3": MUTANTS_1_3, "1.4": MUTANTS_1_4, "1.5": MUTANTS_1_5, "bank-check": MUTANTS_BANK_CHECK}


def sources(src, rtl_dir, design, checks, unit):
    files = [os.path.join(rtl_dir, os.path.relpath(path, "rtl")) if path.startswith("rtl/")
             else os.path.join(src, path) for path in design["files"]]
    models = sorted(os.path.join(src, "tb/models", name) for name in os.listdir(os.path.join(src, "tb/models")))
    bench_files = [unit] if unit else [os.path.join(src, path) for path in design["bench"]["files"]]
    return files + models + bench_files + list(checks)


def bench(src, rtl_dir, work, design, every_run=False, checks=(), runs=None, simulator=None, unit=None):
    """Runs the bench, or a unit bench whose top is named as its file, and
    returns (None, reason) when it can't be built, else (passed, failed runs,
    outputs of the failed runs)."""
    top = os.path.basename(unit)[:-3] if unit else design["bench"]["top"]
    files = sources(src, rtl_dir, design, checks, unit)
    if unit:
        runs = [f"+unit={top}"]
    timescale = design["bench"].get("timescale") or "1ns/1ps"
    if simulator:
        command = simulator.split() + [top] + files
    else:
        os.makedirs(os.path.join(work, "obj"), exist_ok=True)
        build = subprocess.run(
            ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", "4",
             "--timescale", timescale, "--top-module", top,
             "--Mdir", os.path.join(work, "obj"), "-o", top] + files,
            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if build.returncode != 0:
            return None, "build failed: " + build.stdout.strip().splitlines()[-1]
        command = [os.path.join(work, "obj", top)]
    period = design["clocks"][0]["period_ns"]
    failed = []
    outputs = []
    for plusargs in runs or design["bench"]["plusargs"]:
        try:
            run = subprocess.run(command + plusargs.split() + [f"+period_ns={period}"],
                                 cwd=src, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
            output = run.stdout
        except subprocess.TimeoutExpired:
            output = "time-out"
        lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
        if not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in output:
            failed.append(plusargs)
            outputs.append(output)
            if not every_run:
                break
    if simulator is None and not checks and runs is None:
        return (False, ", ".join(failed)) if failed else (True, "")
    return not failed, failed, outputs


def run_name(plusargs):
    return plusargs.split()[0].lstrip("+")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--src", required=True, help="patched source tree")
    parser.add_argument("--work", required=True)
    parser.add_argument("--only", action="append", default=[], help="run only these mutants")
    parser.add_argument("--list", choices=sorted(LISTS), default="1.1", help="the change whose mutants run")
    parser.add_argument("--every-run", action="store_true", help="run the whole bench on each mutant")
    parser.add_argument("--check", action="append", default=[], help="a bound check added to the bench")
    parser.add_argument("--run", action="append", default=[], help="plusargs of a run, in place of the whole bench")
    parser.add_argument("--sim", help="command of the four-state simulator up to the top module, run beside Verilator")
    parser.add_argument("--expect", help="text of the check that a failing run must print to count as caught")
    parser.add_argument("--bench-alone", action="store_true",
                        help="also tell whether the bench without the checks fails on each mutant, "
                             "in the four-state simulator where it is given")
    parser.add_argument("--unit", action="append", default=[],
                        help="a unit bench with the checks bound, run once beside the bench")
    args = parser.parse_args()

    src = os.path.abspath(args.src)
    args.work = os.path.abspath(args.work)
    checks = [os.path.abspath(path) for path in args.check]
    units = [os.path.abspath(path) for path in args.unit]
    with open(os.path.join(src, "design.json")) as handle:
        design = json.load(handle)
    runs = [plusargs for plusargs in design["bench"]["plusargs"]
            if not args.run or any(plusargs.startswith(run) for run in args.run)]
    if len(runs) < len(args.run):
        sys.exit("mutants: --run names a run that the bench does not have")
    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)

    if not checks and not args.sim and not args.run:
        verilator_only(args, src, design)
        return

    simulators = [("verilator", None)] + ([("four-state", args.sim)] if args.sim else [])

    # Every run of the bench and each unit bench, in every simulator
    def everything(rtl_dir, work, simulator, command, with_checks=True):
        passed = True
        failed = []
        outputs = []
        for unit in [None] + (units if with_checks else []):
            folder = os.path.join(work, os.path.basename(unit)[:-3] if unit else "bench")
            outcome = bench(src, rtl_dir, folder, design, True, checks if with_checks else (), runs, command, unit)
            if outcome[0] is None:
                return outcome
            passed = passed and outcome[0]
            failed += outcome[1]
            outputs += outcome[2]
        return passed, failed, outputs

    # Unchanged design first
    for simulator, command in simulators:
        outcome = everything(os.path.join(src, "rtl"), os.path.join(args.work, "original"), simulator, command)
        if outcome[0] is None:
            sys.exit(f"mutants: the unchanged design does not build ({outcome[1]})")
        if not outcome[0]:
            sys.exit(f"mutants: the unchanged design fails in {simulator} ({', '.join(outcome[1])})")
        print(f"mutants: {'unchanged':26s} {simulator:10s} passes {len(runs) + len(units)} of "
              f"{len(runs) + len(units)} runs")
    shutil.rmtree(os.path.join(args.work, "original"), ignore_errors=True)

    survivors = []
    chosen = [mutant for mutant in LISTS[args.list] if not args.only or mutant[0] in args.only]
    if args.only and len(chosen) != len(args.only):
        sys.exit("mutants: --only names a mutant that does not exist")
    for name, path, *change in chosen:
        rtl_dir = mutant_copy(args, src, name, path, change)
        caught_everywhere = True
        for simulator, command in simulators:
            outcome = everything(rtl_dir, os.path.join(rtl_dir, "work"), simulator, command)
            if outcome[0] is None:
                sys.exit(f"mutants: {name}: {outcome[1]}")
            passed, failed, outputs = outcome
            if passed:
                verdict = "SURVIVED"
                caught_everywhere = False
            elif args.expect:
                seen = [run_name(plusargs) for plusargs, output in zip(failed, outputs) if args.expect in output]
                if len(seen) == len(failed):
                    message = next(line.strip() for line in outputs[0].splitlines() if args.expect in line)
                    verdict = f"caught by the check in {' '.join(seen)}: {message}"
                else:
                    verdict = f"NOT CAUGHT by the check, {len(failed) - len(seen)} runs fail without its message"
                    caught_everywhere = False
            else:
                first = next((line.strip() for line in outputs[0].splitlines()
                              if any(word in line.lower() for word in ("error", "fatal", "fail"))), "no message")
                verdict = f"caught by {' '.join(run_name(plusargs) for plusargs in failed)}; first: {first}"
            print(f"mutants: {name:26s} {simulator:10s} {verdict}", flush=True)

            # Whether the bench finds the mutant without the checks, for the record only
            if args.bench_alone and simulator == simulators[-1][0]:
                outcome = everything(rtl_dir, os.path.join(rtl_dir, "alone"), simulator, command, False)
                if outcome[0] is None:
                    sys.exit(f"mutants: {name}: {outcome[1]}")
                alone = "passes" if outcome[0] else f"fails in {' '.join(run_name(plusargs) for plusargs in outcome[1])}"
                print(f"mutants: {'':26s} {simulator:10s} bench alone {alone}", flush=True)
        shutil.rmtree(rtl_dir)
        if not caught_everywhere:
            survivors.append(name)

    print(f"mutants: {len(chosen) - len(survivors)} of {len(chosen)} caught")
    if survivors:
        sys.exit(f"mutants: survivors {' '.join(survivors)}")


def mutant_copy(args, src, name, path, change):
    edits = change[0] if len(change) == 1 else [tuple(change)]
    rtl_dir = tempfile.mkdtemp(dir=args.work, prefix=name + ".")
    for file_name in os.listdir(os.path.join(src, "rtl")):
        shutil.copy(os.path.join(src, "rtl", file_name), rtl_dir)
    target = os.path.join(rtl_dir, os.path.relpath(path, "rtl"))
    with open(target) as handle:
        content = handle.read()
    for text, replacement in edits:
        if content.count(text) != 1:
            sys.exit(f"mutants: {name}: '{text}' occurs {content.count(text)} times in {path}")
        content = content.replace(text, replacement)
    with open(target, "w") as handle:
        handle.write(content)
    return rtl_dir


def verilator_only(args, src, design):
    # Unchanged design first
    passed, detail = bench(src, os.path.join(src, "rtl"), os.path.join(args.work, "original"), design)
    if not passed:
        sys.exit(f"mutants: the unchanged design does not pass the bench ({detail})")
    shutil.rmtree(os.path.join(args.work, "original"))

    survivors = []
    chosen = [mutant for mutant in LISTS[args.list] if not args.only or mutant[0] in args.only]
    if args.only and len(chosen) != len(args.only):
        sys.exit("mutants: --only names a mutant that does not exist")
    for name, path, *change in chosen:
        rtl_dir = mutant_copy(args, src, name, path, change)
        passed, detail = bench(src, rtl_dir, os.path.join(rtl_dir, "work"), design, args.every_run)
        if passed is None:
            sys.exit(f"mutants: {name}: {detail}")
        verdict = "survived" if passed else f"caught by {detail}"
        print(f"mutants: {name:20s} {verdict}")

        # A build takes 150 MB, so only the verdict is kept
        shutil.rmtree(rtl_dir)
        if passed:
            survivors.append(name)

    print(f"mutants: {len(chosen) - len(survivors)} of {len(chosen)} caught")
    if survivors:
        sys.exit(f"mutants: survivors {' '.join(survivors)}")


main()
