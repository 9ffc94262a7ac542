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

LISTS = {"1.1": MUTANTS, "1.3": MUTANTS_1_3, "1.4": MUTANTS_1_4}


def bench(src, rtl_dir, work, design, every_run=False):
    files = [os.path.join(rtl_dir, os.path.relpath(path, "rtl")) if path.startswith("rtl/")
             else os.path.join(src, path) for path in design["files"]]
    models = sorted(os.path.join(src, "tb/models", name) for name in os.listdir(os.path.join(src, "tb/models")))
    bench_files = [os.path.join(src, path) for path in design["bench"]["files"]]
    top = design["bench"]["top"]
    os.makedirs(os.path.join(work, "obj"), exist_ok=True)
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", "4",
         "--timescale", design["bench"].get("timescale") or "1ns/1ps", "--top-module", top,
         "--Mdir", os.path.join(work, "obj"), "-o", top] + files + models + bench_files,
        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if build.returncode != 0:
        return None, "build failed: " + build.stdout.strip().splitlines()[-1]
    period = design["clocks"][0]["period_ns"]
    failed = []
    for plusargs in design["bench"]["plusargs"]:
        run = subprocess.run([os.path.join(work, "obj", top)] + plusargs.split() + [f"+period_ns={period}"],
                             cwd=src, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
        lines = [line for line in run.stdout.splitlines() if line.strip() and not line.startswith("- ")]
        if not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in run.stdout:
            if not every_run:
                return False, plusargs
            failed.append(plusargs)
    if failed:
        return False, ", ".join(failed)
    return True, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--src", required=True, help="patched source tree")
    parser.add_argument("--work", required=True)
    parser.add_argument("--only", action="append", default=[], help="run only these mutants")
    parser.add_argument("--list", choices=sorted(LISTS), default="1.1", help="the change whose mutants run")
    parser.add_argument("--every-run", action="store_true", help="run the whole bench on each mutant")
    args = parser.parse_args()

    src = os.path.abspath(args.src)
    args.work = os.path.abspath(args.work)
    with open(os.path.join(src, "design.json")) as handle:
        design = json.load(handle)
    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)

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
