#!/usr/bin/env python3
import argparse
import csv
import io
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BIND = "tests/activity/enable_count.sv"
SEQUENTIAL = re.compile(r"(S?DFF|SDF|DHL|DLL|ICG)")
CLOCK_GATE = re.compile(r"ICG")
CLOCK_BUFFER = re.compile(r"(BUF|INV|HB|CKINV|CLKBUF)")
EXISTING_GATE = re.compile(r"u_buffer\.g_entry\[\d+\]\.u_gate\.u_icg")


def fail(message):
    sys.exit(f"activity_table: {message}")


def names(prefix, *registers):
    return rf"{re.escape(prefix)}\.({'|'.join(registers)})"


# one row of the table a group. Each part names registers by pattern, the counter instance that samples their
# enable, and the enable's name there (None where the register loads every cycle). A pattern with (?P<bit>) or
# (?P<entry>) gives one gate an entry, from the flat bit index and the entry size, or from the entry index.
RESULT_QUEUE = "u_lookup.u_result_queue"
FLOOD_QUEUE = "u_flood.u_queue"
COLLARS = "u_(vni0|vni1|ep0|ep1|attr|bmap|nh0|nh1|tmpl)\\.u_collar\\.\\w+"

GROUPS = [
    ("Result queue entries", "u_lookup.u_result_queue.entries",
     "a push into the queue's storage at that entry (store_push && write_pointer == i), one gate an entry", [
         (rf"{re.escape(RESULT_QUEUE)}\.entries\[(?P<bit>\d+)\]", RESULT_QUEUE, "entry")]),
    ("Result queue head", "u_lookup.u_result_queue: head, not_empty",
     "head free (head_free = !not_empty || pop)", [
         (names(RESULT_QUEUE, "head"), RESULT_QUEUE, "head"),
         (names(RESULT_QUEUE, "not_empty"), RESULT_QUEUE, "not_empty")]),
    ("Flood queue entries", "u_flood.u_queue.entries",
     "a push into the queue's storage at that entry (store_push && write_pointer == i), one gate an entry", [
         (rf"{re.escape(FLOOD_QUEUE)}\.entries\[(?P<bit>\d+)\]", FLOOD_QUEUE, "entry")]),
    ("Flood queue head", "u_flood.u_queue: head, not_empty",
     "head free (head_free = !not_empty || pop)", [
         (names(FLOOD_QUEUE, "head"), FLOOD_QUEUE, "head"),
         (names(FLOOD_QUEUE, "not_empty"), FLOOD_QUEUE, "not_empty")]),
    ("Queue pointers and counts", "write and read pointers and counts of both queues and of u_buffer",
     "store_push (write_pointer), store_pop (read_pointer), store_push != store_pop (stored), wr_valid and pop "
     "(write_ptr, read_ptr of the packet buffer), none for u_buffer.filled", [
         (names(RESULT_QUEUE, "write_pointer"), RESULT_QUEUE, "write_pointer"),
         (names(RESULT_QUEUE, "read_pointer"), RESULT_QUEUE, "read_pointer"),
         (names(RESULT_QUEUE, "stored"), RESULT_QUEUE, "stored"),
         (names(FLOOD_QUEUE, "write_pointer"), FLOOD_QUEUE, "write_pointer"),
         (names(FLOOD_QUEUE, "read_pointer"), FLOOD_QUEUE, "read_pointer"),
         (names(FLOOD_QUEUE, "stored"), FLOOD_QUEUE, "stored"),
         (names("u_buffer", "write_ptr"), "u_buffer", "write_ptr"),
         (names("u_buffer", "read_ptr"), "u_buffer", "read_ptr"),
         (names("u_buffer", "filled"), "u_buffer", None)]),
    ("Packet buffer entries", "u_buffer.g_entry[i].entry",
     "the entry's write (write_enable[i] = write_ptr[i] && wr_valid), one gate an entry", [
         (r"u_buffer\.g_entry\[(?P<entry>\d+)\]\.entry", "u_buffer", "entry")]),
    ("Realignment packet state", "u_realign: pkt_*, ahead_*",
     "advance && cur_valid (pkt_*), advance (pkt_active), advance with a beat read ahead or a start (ahead_count, "
     "ahead_eop, ahead_dir)", [
         (names("u_realign", "pkt_active"), "u_realign", "advance_or_reset"),
         (names("u_realign", "ahead_count", "ahead_eop"), "u_realign", "ahead"),
         (names("u_realign", "ahead_dir"), "u_realign", "ahead_dir"),
         (names("u_realign", "pkt_drop", "pkt_insert", "pkt_eop", "pkt_need", "pkt_left", "pkt_index", "pkt_offset",
                "pkt_hdr_len", "pkt_end_bytes", "pkt_desc"), "u_realign", "packet")]),
    ("Realignment header register", "u_realign.header_q",
     "an encapsulated packet's result taken (result_pop && result.insert)", [
         (names("u_realign", "header_q"), "u_realign", "header")]),
    ("Realignment window", "u_realign: window_cur, window_prev",
     "a beat read from the packet buffer (head_pop) for window_cur, advance && shift for window_prev", [
         (names("u_realign", "window_cur"), "u_realign", "head_pop"),
         (names("u_realign", "window_prev"), "u_realign", "shift")]),
    ("Funnel step stage", "u_realign: step_*",
     "advance (= !out_stall)", [
         (names("u_realign", "step_valid"), "u_realign", "advance_or_reset"),
         (names("u_realign", "step_sop", "step_eop", "step_bytes", "step_desc", "step_hdr_count", "step_hdr_beat",
                "step_offset"), "u_realign", "advance")]),
    ("Funnel coarse shift stage", "u_realign: r1_*",
     "advance, and advance && step_valid for r1_header", [
         (names("u_realign", "r1_valid"), "u_realign", "advance_or_reset"),
         (names("u_realign", "r1_sop", "r1_eop", "r1_bytes", "r1_desc", "r1_mid", "r1_hdr_mask", "r1_end_mask",
                "r1_fine"), "u_realign", "advance"),
         (names("u_realign", "r1_header"), "u_realign", "step_valid")]),
    ("Funnel output stage", "u_realign: out_*",
     "advance", [
         (names("u_realign", "out_valid"), "u_realign", "advance_or_reset"),
         (names("u_realign", "out_sop", "out_eop", "out_bytes", "out_desc", "out_data"), "u_realign", "advance")]),
    ("Parser first beat", "u_parser: first_*",
     "a first beat (first_beat = beat_valid && beat_sop), and also fire for first_wait", [
         (names("u_parser", "first_wait"), "u_parser", "first_wait"),
         (names("u_parser", "first_eop", "first_data", "first_desc", "first_l2", "first_ethertype", "first_ipv4",
                "first_ipv6", "first_place"), "u_parser", "first_beat")]),
    ("Parser early fields", "u_parser: early, outer, walk[0], walk_len[0], walk_critical[0]",
     "the header window complete (fire)", [
         (names("u_parser", "early", "outer"), "u_parser", "fire"),
         (r"u_parser\.(walk|walk_len|walk_critical)\[0\]", "u_parser", "fire")]),
    ("Parser checks and option walk", "u_parser: check, verdict, walk[1-3], walk_len[1-3], walk_critical[1-3], late",
     "none", [
         (names("u_parser", "check", "verdict", "late"), "u_parser", None),
         (r"u_parser\.(walk|walk_len|walk_critical)\[[1-3]\]", "u_parser", None)]),
    ("Lookup edge 3", "u_lookup: lookup_vni0_addr, lookup_vni1_addr, lookup_set_addr, packet3, source_address3, vni3",
     "early_valid", [
         (names("u_lookup", "lookup_vni0_addr", "lookup_vni1_addr", "lookup_set_addr", "packet3", "source_address3",
                "vni3"), "u_lookup", "early_valid")]),
    ("Lookup edge 5", "u_lookup: lookup_domain_addr, packet5, match5, address5, hop5",
     "valid4", [
         (names("u_lookup", "lookup_domain_addr", "packet5", "match5", "address5", "hop5"), "u_lookup", "valid4")]),
    ("Lookup edge 6", "u_lookup: ipv6_6, meter_candidate6",
     "valid5", [
         (names("u_lookup", "ipv6_6", "meter_candidate6"), "u_lookup", "valid5")]),
    ("Lookup edge 7", "u_lookup: lookup_tmpl_addr, attribute7, packet7, match7, address7, hop7, ipv6_7, status7, "
     "mtr_req_id, mtr_req_len, mtr_req_dir",
     "valid6", [
         (names("u_lookup", "lookup_tmpl_addr", "attribute7", "packet7", "match7", "address7", "hop7", "ipv6_7",
                "status7"), "u_lookup", "valid6"),
         (names("u_lookup", "mtr_req_id", "mtr_req_len", "mtr_req_dir"), "u_lookup", "meter_request")]),
    ("Lookup edge 9", "u_lookup: packet9, match9, address9, hop9, ipv6_9, attribute9, status9, decap_len9",
     "valid8", [
         (names("u_lookup", "packet9", "match9", "address9", "hop9", "ipv6_9", "attribute9", "status9",
                "decap_len9"), "u_lookup", "valid8")]),
    ("Encapsulation edges 1 and 2", "u_lookup: outer1, outer2, source_sum1, sum_config2",
     "none", [
         (names("u_lookup", "outer1", "outer2", "source_sum1", "sum_config2"), "u_lookup", None)]),
    ("Encapsulation edge 3", "u_lookup: outer3, sum_config3",
     "early_valid", [
         (names("u_lookup", "outer3", "sum_config3"), "u_lookup", "early_valid")]),
    ("Encapsulation edge 4", "u_lookup.sum4",
     "valid3", [
         (names("u_lookup", "sum4"), "u_lookup", "valid3")]),
    ("Encapsulation edge 5", "u_lookup.outer5",
     "valid4", [
         (names("u_lookup", "outer5"), "u_lookup", "valid4")]),
    ("Encapsulation edge 6", "u_lookup: sum6, address_sum6",
     "valid5", [
         (names("u_lookup", "sum6", "address_sum6"), "u_lookup", "valid5")]),
    ("Encapsulation edge 7", "u_lookup: outer7, sum7, base7",
     "valid6", [
         (names("u_lookup", "outer7", "sum7", "base7"), "u_lookup", "valid6")]),
    ("Encapsulation edge 8", "u_lookup.template_words8",
     "valid7", [
         (names("u_lookup", "template_words8"), "u_lookup", "valid7")]),
    ("Encapsulation edge 9", "u_lookup: options9, opt_words9, template_exception9, header_len9, egress_len9, ip_len9, "
     "udp_len9, sum9, outer9",
     "valid8", [
         (names("u_lookup", "options9", "opt_words9", "template_exception9", "header_len9", "egress_len9", "ip_len9",
                "udp_len9", "sum9", "outer9"), "u_lookup", "valid8")]),
    ("Encapsulation edge 10", "u_lookup.checksum10",
     "valid9", [
         (names("u_lookup", "checksum10"), "u_lookup", "valid9")]),
    ("Flood pruning edge 7", "u_flood.pruned7",
     "a flooded packet at edge 6 (prune_valid = valid6 && packet5.flood)", [
         (names("u_flood", "pruned7"), "u_flood", "prune_valid")]),
    ("Flood pruning edge 9", "u_flood: pruned9, flood_empty",
     "pruned_valid8", [
         (names("u_flood", "pruned9", "flood_empty"), "u_flood", "pruned_valid8")]),
    ("Replication descriptor skid", "u_flood: skid, skid_valid",
     "a descriptor taken from the queue (take = queued && !skid_valid), and also load_output for skid_valid", [
         (names("u_flood", "skid"), "u_flood", "take"),
         (names("u_flood", "skid_valid"), "u_flood", "skid_valid")]),
    ("Replication descriptor port registers", "u_flood: rep_bitmap, rep_bd, rep_port, rep_len, rep_dir, rep_valid",
     "load_output = rep_ready || !rep_valid", [
         (names("u_flood", "rep_bitmap", "rep_bd", "rep_port", "rep_len", "rep_dir", "rep_valid"), "u_flood",
          "load_output")]),
    ("Egress skid register", "u_egress: skid_data, skid_desc, skid_bytes, skid_sop, skid_eop",
     "skid_load = !egr_ready && !skid_valid", [
         (names("u_egress", "skid_data", "skid_desc", "skid_bytes", "skid_sop", "skid_eop"), "u_egress",
          "skid_load")]),
    ("Egress port registers", "u_egress: egr_data, out_desc, egr_bytes, egr_valid, egr_sop, egr_eop",
     "out_load = egr_ready || !egr_valid", [
         (names("u_egress", "egr_data"), "u_egress", "out_load"),
         (names("u_egress", "out_desc", "egr_bytes", "egr_valid", "egr_sop", "egr_eop"), "u_egress",
          "out_load_or_reset")]),
    ("Table access request and sequence", "u_table_access: request fields, row, table_we, table_addr, "
     "access_rlength, state, access_ack, access_error, table_ce, drop_clear, u_request_sync",
     "a request seen in IDLE (request fields, and row also on a register read and in CAPTURE), EXECUTE && granted "
     "(table_we, table_addr), ISSUE (access_rlength), the arms of the sequence that assign them (state, access_ack, "
     "access_error), none for table_ce, drop_clear and the synchronizer", [
         (names("u_table_access", "table_op", "write_op", "register_index", "strobe", "table_id", "table_select",
                "index", "template_length"), "u_table_access", "request"),
         (names("u_table_access", "row"), "u_table_access", "row"),
         (names("u_table_access", "table_we", "table_addr"), "u_table_access", "grant"),
         (names("u_table_access", "access_rlength"), "u_table_access", "issue"),
         (names("u_table_access", "state"), "u_table_access", "state"),
         (names("u_table_access", "access_ack"), "u_table_access", "ack"),
         (names("u_table_access", "access_error"), "u_table_access", "error"),
         (names("u_table_access", "table_ce", "drop_clear", r"u_request_sync\.\w+"), "u_table_access", None)]),
    ("Configuration registers", "u_table_access.cfg",
     "a register write in EXECUTE (state == EXECUTE && !table_op && write_op)", [
         (names("u_table_access", "cfg"), "u_table_access", "config")]),
    ("Template lengths", "u_table_access.template_length_array[k]",
     "a template row written at k (ISSUE && write_op && table_select[TABLE_TMPL] && index[5:0] == k), one gate "
     "an entry", [
         (r"u_table_access\.template_length_array\[(?P<entry>\d+)\]", "u_table_access", "template")]),
    ("Drop counters", "u_counters.drop_count[i]",
     "drop_pulse[i] || drop_clear[i], one gate a counter", [
         (r"u_counters\.drop_count\[(?P<bit>\d+)\]", "u_counters", "counter")]),
    ("APB registers (pclk)", "u_apb: stage, command, hold_data, apb_prdata, access_*, phase, done, ports, u_ack_sync",
     "a local write to word w or a table read's return (stage[w], one gate a word), a table access's return "
     "(command), access_on (hold_data, access_*), the arms of the sequence that assign them (apb_prdata, "
     "apb_pslverr, phase, done, access_req), none for the port registers and the synchronizer", [
         (r"u_apb\.stage\[(?P<bit>\d+)\]", "u_apb", "stage"),
         (names("u_apb", "command"), "u_apb", "command"),
         (names("u_apb", "hold_data", "access_table", "access_write", "access_register", "access_strobe"), "u_apb",
          "access"),
         (names("u_apb", "apb_prdata", "apb_pslverr"), "u_apb", "reply"),
         (names("u_apb", "phase"), "u_apb", "phase"),
         (names("u_apb", "done"), "u_apb", "done"),
         (names("u_apb", "access_req"), "u_apb", "request"),
         (names("u_apb", "psel_q", "penable_q", "pwrite_q", "paddr_q", "pwdata_q", "pstrb_q", "apb_pready",
                r"u_ack_sync\.\w+"), "u_apb", None)]),
    ("Memory-test sequencer", "u_mbist",
     "the arms of the march that assign them (running, element, phase, count, fail*, drain, done), none for the "
     "command registers, address pipe, fail_seen and synchronizer", [
         (names("u_mbist", "running"), "u_mbist", "running"),
         (names("u_mbist", "element"), "u_mbist", "element"),
         (names("u_mbist", "phase"), "u_mbist", "phase"),
         (names("u_mbist", "count"), "u_mbist", "count"),
         (names("u_mbist", "fail", "fail_macro", "fail_addr"), "u_mbist", "fail"),
         (names("u_mbist", "drain"), "u_mbist", "drain"),
         (names("u_mbist", "done"), "u_mbist", "done"),
         (names("u_mbist", "bist_mode", "bist_valid", "bist_we", "bist_addr", "bist_data", "addr_pipe", "fail_seen",
                r"u_mode_sync\.\w+"), "u_mbist", None)]),
    ("Memory-test collars", "u_*.u_collar of the nine macros",
     "none", [
         (COLLARS, "", None)]),
    ("Wrapper control (wrck)", "u_wrapper_ctrl",
     "selectwir && shiftwr (instruction_shift), selectwir && updatewr (instruction and flags), a capture or shift "
     "of the selected data register (bypass, result), none for the result synchronizer", [
         (names("u_wrapper_ctrl", "instruction_shift"), "u_wrapper_ctrl", "shift"),
         (names("u_wrapper_ctrl", "instruction", "test_mode", "memory_test", "clock_select"), "u_wrapper_ctrl",
          "update"),
         (names("u_wrapper_ctrl", "bypass"), "u_wrapper_ctrl", "bypass"),
         (names("u_wrapper_ctrl", "result"), "u_wrapper_ctrl", "result"),
         (r"u_wrapper_ctrl\.u_result_sync\.\w+", "u_wrapper_ctrl", None)]),
    ("Registers with no load condition", "ingress port registers and credits, stage valids and flags, "
     "synchronizers, reset synchronizers, ready observe cells",
     "none", [
         (r"u_ingress\.\w+", "u_ingress", None),
         (names("u_parser", "early_valid"), "u_parser", None),
         (names("u_lookup", r"valid\d+", "lookup_ce", r"requested\d", "metered10", "response_valid10",
                "response_color10", "mtr_req_valid", "rep_credit_unused", "drop_pulse"), "u_lookup", None),
         (names("u_flood", "pruned_valid7", "pruned_valid8", "rep_credit_sent"), "u_flood", None),
         (names("u_egress", "skid_valid", "in_stall"), "u_egress", None),
         (r"(u_rst_sync|u_prst_sync|u_core_reset_sync|u_test_mode_sync)\.\w+", "", None),
         (r"(egr|rep)_ready_observe", "", None)]),
    ("Scan lockup latches", "scan_lockup_*, added with the chains",
     "none", [
         (r"scan_lockup_\d+", "", None)]),
]
ALREADY_GATED = {"Packet buffer entries"}


# window and plusargs of a sign-off run's activity, its power and its per-instance power
def read_run(folder):
    paths = {key: os.path.join(folder, *path) for key, path in {
        "command": ("activity", "run.log.cmd"), "log": ("activity", "run.log"),
        "instances": ("power", "instances.tsv"), "report": ("report.json",)}.items()}
    for path in paths.values():
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    with open(paths["command"]) as source:
        words = shlex.split(source.read())
    options = {}
    plusargs = []
    for word in words:
        if not word.startswith("+"):
            continue
        match = re.fullmatch(r"\+so_(\w+)=(.*)", word)
        if match:
            options[match.group(1)] = match.group(2)
        else:
            plusargs.append(word)
    if "from_ns" not in options or "to_ns" not in options:
        fail(f"{paths['command']}: no window (+so_from_ns, +so_to_ns)")
    with open(paths["log"]) as source:
        figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", source.read(), re.M))
    window = {}
    for edge in ("from_ns", "to_ns"):
        named = [name for name, value in figures.items() if value == options[edge]]
        if len(named) != 1:
            fail(f"{paths['log']}: no single FIGURE gives the window's {edge} of {options[edge]}")
        window[edge] = (named[0], options[edge])
    with open(paths["report"]) as source:
        report = json.load(source)
    figures = report.get("figures", {})
    if not isinstance(figures.get("power_mw"), (int, float)):
        fail(f"{paths['report']}: no power_mw")
    instances = {}
    with open(paths["instances"]) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{paths['instances']}: unexpected header {header}")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{paths['instances']}:{number}: cannot read {line.strip()!r}")
            instances[fields[0]] = (fields[1], *(float(value) * 1e3 for value in fields[2:]))
    return {"folder": folder, "plusargs": plusargs, "window": window, "power": figures["power_mw"],
            "instances": instances}


# kit cells that the RTL instantiates, from the kit's behavioral models
def cell_models(files, build):
    used = set()
    for path in files:
        with open(path) as source:
            used |= set(re.findall(r"^\s*(\w+)_ASAP7_75t_(?:R|L|SL)\s", source.read(), re.M))
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    primitives = {}
    modules = {}
    for name in sorted(os.listdir(folder)) if os.path.isdir(folder) else []:
        if not re.fullmatch(r"asap7sc7p5t_\w+_RVT_\w+\.v", name):
            continue
        with open(os.path.join(folder, name)) as source:
            text = source.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            modules[match.group(1)] = match.group(0)
    missing = used - set(modules)
    if missing:
        fail(f"no kit model in {folder} for {', '.join(sorted(missing))}")
    lines = ["`timescale 1ns/1ps", *primitives.values()]
    for cell in sorted(used):
        for threshold in ("R", "L", "SL"):
            lines.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", modules[cell], count=1))
    path = os.path.join(build, "cells.v")
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")
    return path


def build_bench(build):
    with open(os.path.join(ROOT, "design.json")) as source:
        design = json.load(source)
    with open(os.path.join(ROOT, "signoff", "vgw_slice.toml"), "rb") as source:
        config = tomllib.load(source)
    macros = [path for macro in config.get("macro", []) for path in macro.get("model", [])]
    bench = design["bench"]
    sources = [*macros, *design["files"], *bench["files"], BIND]
    for path in sources:
        if not os.path.isfile(os.path.join(ROOT, path)):
            fail(f"missing source {path}")
    os.makedirs(build, exist_ok=True)
    cells = cell_models([os.path.join(ROOT, path) for path in design["files"]], build)
    includes = [f"-I{os.path.join(ROOT, folder)}" for folder in ["tb", "rtl", *design.get("inc", []),
                                                                 *bench.get("inc", [])]]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-SPECIFYIGN",
               "--x-initial", "unique", "--x-assign", "unique", "-j", "4", "--Mdir", os.path.join(build, "obj"),
               "--top-module", bench["top"], "-o", "bench", *includes, cells,
               *[os.path.join(ROOT, path) for path in sources]]
    binary = os.path.join(build, "obj", "bench")
    stamp = os.path.join(build, "build.cmd")
    newest = max(os.path.getmtime(path) for path in [cells, *[os.path.join(ROOT, p) for p in sources]])
    if os.path.isfile(binary) and os.path.isfile(stamp) and os.path.getmtime(binary) > newest:
        with open(stamp) as source:
            if source.read() == shlex.join(command):
                return binary
    log = os.path.join(build, "build.log")
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(binary):
        fail(f"the bench did not build, see {log}")
    with open(stamp, "w") as target:
        target.write(shlex.join(command))
    return binary


# the design instance that holds a counter, from the counter's scope in the bench
def counter_instance(path):
    match = re.fullmatch(r"[^.]+\.dut((?:\.\S+?)?)\.u_enable_count(\..*)?", path)
    if not match:
        fail(f"counter outside the design: {path}")
    return match.group(1).lstrip(".")


def expand(words):
    names = []
    for word in words.split():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", word)
        if match:
            names += [f"{match.group(1)}{index}" for index in reversed(range(int(match.group(2))))]
        else:
            names.append(word)
    return names


# every enable's value at each edge of the window, by counter instance
def run_bench(binary, run, build, label):
    log = os.path.join(build, f"{label}.log")
    window = [f"+activity_from_ns={run['window']['from_ns'][1]}", f"+activity_to_ns={run['window']['to_ns'][1]}"]
    command = [binary, *run["plusargs"], *window]
    with open(os.path.join(build, f"{label}.cmd"), "w") as target:
        target.write(f"cd {shlex.quote(ROOT)} && {shlex.join(command)}\n")
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, timeout=3600)
    except subprocess.TimeoutExpired:
        fail(f"{label} run timed out, see {log}")
    with open(log) as source:
        text = source.read()
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    if result.returncode != 0 or "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
        fail(f"{label} run did not pass, see {log}")
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M))
    for edge in ("from_ns", "to_ns"):
        name, value = run["window"][edge]
        if figures.get(name) != value:
            fail(f"{label} run prints {name} {figures.get(name)}, the sign-off run {value}")
    counters = {}
    for path, edges, size, words in re.findall(r"^ENABLE (\S+) edges (\d+) size (\d+) names (.*)$", text, re.M):
        counters[counter_instance(path)] = {"names": expand(words), "size": int(size), "edges": int(edges),
                                            "trace": {}}
    for path, edge, value in re.findall(r"^ENABLE (\S+) edge (\d+) ([0-9a-fA-F]+)$", text, re.M):
        instance = counter_instance(path)
        if instance not in counters:
            fail(f"{label} run: edges of {path} without its names")
        counters[instance]["trace"][int(edge)] = int(value, 16)
    if "" not in counters:
        fail(f"{label} run: no counter at the top, see {log}")
    for instance, counter in counters.items():
        if sorted(counter["trace"]) != list(range(counter["edges"])) or counter["edges"] == 0:
            fail(f"{label} run: the trace of {instance or 'the top'} is incomplete")
        width = len(counter["names"])
        if any(value >> width for value in counter["trace"].values()):
            fail(f"{label} run: {instance} has more enables than names")
        counter["trace"] = [counter["trace"][edge] for edge in range(counter["edges"])]
    return counters


# flops and their clock pins in the netlist, and the clock buffer that drives each pin with its sink count
def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"missing netlist {path}")
    with open(path) as source:
        text = source.read()
    cells = {}
    net_pins = {}
    for master, instance, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        if master == "module":
            continue
        instance = instance.lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            net = net.strip().lstrip("\\").strip()
            if net:
                pins[pin] = net
                net_pins.setdefault(net, []).append((instance, pin))
        cells[instance] = (master, pins)
    clock = {}
    for instance, (master, pins) in cells.items():
        if SEQUENTIAL.match(master) and not CLOCK_GATE.match(master):
            if "CLK" not in pins:
                fail(f"{path}: {instance} ({master}) has no CLK connection")
            connected = net_pins[pins["CLK"]]
            drivers = [(name, pin) for name, pin in connected if pin in ("Y", "GCLK", "Q", "QN")]
            driver = drivers[0][0] if len(drivers) == 1 else None
            if driver is not None and not CLOCK_BUFFER.match(cells[driver][0]):
                driver = None
            clock[instance] = (driver, len(connected) - len(drivers))
    if not clock:
        fail(f"{path}: no flops")
    return clock


def rtl_name(instance):
    return re.sub(r"\$.*$", "", instance)


def report(problems, heading):
    if problems:
        fail(f"{heading}:\n  " + "\n  ".join(problems[:40]) +
             (f"\n  and {len(problems) - 40} more" if len(problems) > 40 else ""))


# each flop in exactly one group, and every part of a group in use
def classify(flops):
    compiled = [(group, [(re.compile(pattern + r"(\[\d+\])*"), instance, enable) for pattern, instance, enable in parts])
                for group, _, _, parts in GROUPS]
    placed = {}
    used = set()
    problems = []
    for flop in sorted(flops):
        found = []
        for group, parts in compiled:
            for pattern, instance, enable in parts:
                match = pattern.fullmatch(rtl_name(flop))
                if match:
                    found.append((group, instance, enable, match))
        if len(found) != 1:
            problems.append(f"{flop} is in {len(found)} groups" +
                            (f" ({', '.join(item[0] for item in found)})" if found else ""))
            continue
        placed[flop] = found[0]
        used.add((found[0][0], found[0][3].re.pattern))
    for group, parts in compiled:
        for pattern, _, _ in parts:
            if (group, pattern.pattern) not in used:
                problems.append(f"{pattern.pattern} of {group} matches no flop")
    report(problems, "the groups do not fit the netlist")
    return placed


# the counter and enable that each flop's gate would take
def resolve(placed, counters):
    members = {group: [] for group, _, _, _ in GROUPS}
    problems = []
    for flop, (group, instance, enable, match) in sorted(placed.items()):
        if enable is not None:
            if instance not in counters:
                problems.append(f"{flop}: no counter in {instance}")
                continue
            known = match.groupdict()
            if known.get("bit") is not None:
                size = counters[instance]["size"]
                if size <= 0:
                    problems.append(f"{flop}: the counter in {instance} gives no entry size")
                    continue
                enable = f"{enable}{int(known['bit']) // size}"
            elif known.get("entry") is not None:
                enable = f"{enable}{int(known['entry'])}"
            if enable not in counters[instance]["names"]:
                problems.append(f"{flop}: no enable {enable} in the counter of {instance or 'the top'}")
                continue
        members[group].append((flop, instance, enable))
    report(problems, "the counters do not fit the groups")
    return members


def enable_bits(counters, instance, enable):
    counter = counters[instance]
    bit = len(counter["names"]) - 1 - counter["names"].index(enable)
    return [(value >> bit) & 1 for value in counter["trace"]]


def flop_power(run, clock, flop):
    instances = run["instances"]
    if flop not in instances:
        fail(f"{flop} is in the netlist but not in {run['folder']}/power/instances.tsv")
    internal = instances[flop][1]
    driver, sinks = clock[flop]
    leaf = 0.0
    if driver is not None:
        if driver not in instances:
            fail(f"clock buffer {driver} is not in {run['folder']}/power/instances.tsv")
        leaf = (instances[driver][1] + instances[driver][2]) / sinks
    return internal, leaf


def gate_power(run):
    gates = [values[4] for name, values in run["instances"].items() if EXISTING_GATE.fullmatch(name)]
    if not gates:
        fail(f"{run['folder']}/power/instances.tsv: no clock gates named like {EXISTING_GATE.pattern}")
    return sum(gates) / len(gates)


# inputs as they lie in a checkout: a build product by its place under build/
def shown(path):
    full = os.path.abspath(path)
    if "/build/" in full:
        return "build/" + full.split("/build/", 1)[1]
    return os.path.relpath(full, ROOT)


def percent(value):
    return f"{100.0 * value:.1f}"


def main():
    parser = argparse.ArgumentParser(description="measured register enables against clock-pin power, for clock gating")
    parser.add_argument("--workload", required=True, help="sign-off run folder of the workload's power")
    parser.add_argument("--memory-test", required=True, help="sign-off run folder of the memory test's power")
    parser.add_argument("--netlist", required=True, help="the final netlist of that layout")
    parser.add_argument("--build", default="build/activity", help="scratch folder for the bench and its logs")
    parser.add_argument("--aim-mw", type=float, default=90.0, help="workload power to reach at TT")
    parser.add_argument("--out", required=True, help="table to write (CSV)")
    args = parser.parse_args()

    workload = read_run(args.workload)
    memory_test = read_run(args.memory_test)
    clock = read_netlist(args.netlist)
    flops = {name for name, values in workload["instances"].items()
             if SEQUENTIAL.match(values[0]) and not CLOCK_GATE.match(values[0])}
    if flops != set(clock):
        fail(f"{len(flops ^ set(clock))} flops differ between the netlist and instances.tsv")

    placed = classify(flops)

    build = os.path.abspath(args.build)
    binary = build_bench(build)
    counted = {"workload": run_bench(binary, workload, build, "workload"),
               "memory_test": run_bench(binary, memory_test, build, "memory_test")}
    for label, counters in counted.items():
        core = counters[""]["edges"]
        for instance, counter in counters.items():
            if instance not in ("u_apb", "u_wrapper_ctrl") and counter["edges"] != core:
                fail(f"{label} run: {instance} saw {counter['edges']} core clock edges, the top {core}")
    members = resolve(placed, counted["workload"])
    gate = {"workload": gate_power(workload), "memory_test": gate_power(memory_test)}
    runs = {"workload": workload, "memory_test": memory_test}

    rows = []
    split = {"flops": 0.0, "buffers": 0.0, "gates": 0.0}
    totals = {"flops": 0, "internal": 0.0, "leaf": 0.0, "saving": 0.0, "memory_saving": 0.0, "gates": 0}
    for group, registers, condition, _ in GROUPS:
        flops_here = members[group]
        if not flops_here:
            fail(f"group {group} has no flops")
        gates = {}
        for flop, instance, enable in flops_here:
            if enable is None:
                continue
            entry = gates.setdefault((instance, enable), {"workload": [0.0, 0.0], "memory_test": [0.0, 0.0]})
            for label in runs:
                internal, leaf = flop_power(runs[label], clock, flop)
                entry[label][0] += internal
                entry[label][1] += leaf
        internal = sum(flop_power(workload, clock, flop)[0] for flop, _, _ in flops_here)
        leaf = sum(flop_power(workload, clock, flop)[1] for flop, _, _ in flops_here)
        shares = {}
        for label, counters in counted.items():
            if not gates:
                shares[label] = (1.0, 1.0)
                continue
            traces = [enable_bits(counters, instance, enable) for instance, enable in gates]
            lengths = {len(trace) for trace in traces}
            if len(lengths) != 1:
                fail(f"{label} run: the enables of {group} were counted on different clocks")
            length = lengths.pop()
            mean = sum(sum(trace) / length for trace in traces) / len(traces)
            anyone = sum(any(trace[edge] for trace in traces) for edge in range(length)) / length
            shares[label] = (mean, anyone)
            for key, trace in zip(gates, traces):
                gates[key][f"{label}_share"] = sum(trace) / length
        paying = []
        saving = 0.0
        memory_saving = 0.0
        if group not in ALREADY_GATED:
            for key, entry in gates.items():
                gain = sum(entry["workload"]) * (1.0 - entry["workload_share"]) - gate["workload"]
                if gain > 0.0:
                    paying.append(key)
                    saving += gain
                    for part, value in zip(("flops", "buffers"), entry["workload"]):
                        split[part] += value * (1.0 - entry["workload_share"])
                    split["gates"] += gate["workload"]
                    memory_saving += (sum(entry["memory_test"]) * (1.0 - entry["memory_test_share"])
                                      - gate["memory_test"])
        if group in ALREADY_GATED:
            note = "gated in release 1.2"
        elif not gates:
            note = "no load condition"
        elif len(paying) == len(gates):
            note = "pays"
        elif paying:
            note = f"pays on {len(paying)} of {len(gates)} gates"
        else:
            note = "does not pay"
        rows.append([group, registers, len(flops_here), condition, len(gates),
                     percent(shares["workload"][0]), percent(shares["workload"][1]),
                     percent(shares["memory_test"][0]), percent(shares["memory_test"][1]),
                     f"{internal:.4f}", f"{leaf:.4f}", len(paying), f"{saving:.4f}", f"{memory_saving:.4f}", note])
        totals["flops"] += len(flops_here)
        totals["internal"] += internal
        totals["leaf"] += leaf
        totals["saving"] += saving
        totals["memory_saving"] += memory_saving
        totals["gates"] += len(paying)
        print(f"{group}: {len(flops_here)} flops, {internal:.4f} mW internal, {leaf:.4f} mW leaf share, "
              f"saving {saving:.4f} mW")

    # checks against the power report
    flop_internal = sum(workload["instances"][flop][1] for flop in flops)
    if abs(totals["internal"] - flop_internal) > 1e-9 or totals["flops"] != len(flops):
        fail(f"groups hold {totals['internal']:.6f} mW in {totals['flops']} flops, instances.tsv "
             f"{flop_internal:.6f} mW in {len(flops)}")
    flop_total = sum(workload["instances"][flop][4] for flop in flops)
    print(f"flops: {len(flops)}, internal {flop_internal:.4f} mW, total {flop_total:.4f} mW")
    print(f"groups: internal {totals['internal']:.4f} mW, leaf buffer share {totals['leaf']:.4f} mW")
    print(f"clock gate: {gate['workload'] * 1e3:.3f} uW workload, {gate['memory_test'] * 1e3:.3f} uW memory test")
    print(f"workload saving: {split['flops']:.4f} mW of flops, {split['buffers']:.4f} mW of leaf buffers, "
          f"less {split['gates']:.4f} mW of {totals['gates']} gates")
    running = workload["power"]
    for row in sorted(rows, key=lambda row: -float(row[12])):
        if float(row[12]) <= 0.0:
            break
        running -= float(row[12])
        print(f"  {row[0]}: {float(row[12]):.4f} mW, block {running:.2f} mW")

    after = workload["power"] - totals["saving"]
    memory_after = memory_test["power"] - totals["memory_saving"]
    header = ["group", "registers", "flops", "enable condition", "gates", "workload enabled, mean per gate (%)",
              "workload enabled, any gate (%)", "memory test enabled, mean per gate (%)",
              "memory test enabled, any gate (%)", "clock-pin power (mW)", "leaf clock buffers (mW)",
              "gates that pay", "workload saving (mW)", "memory test saving (mW)", "note"]
    total_row = ["total", "", totals["flops"], "", "", "", "", "", "", f"{totals['internal']:.4f}",
                 f"{totals['leaf']:.4f}", totals["gates"], f"{totals['saving']:.4f}",
                 f"{totals['memory_saving']:.4f}", ""]
    command = shlex.join(["python3", "scripts/activity_table.py", "--workload", shown(args.workload),
                          "--memory-test", shown(args.memory_test), "--netlist", shown(args.netlist),
                          "--out", shown(args.out)])
    text = io.StringIO()
    text.write("# generated by scripts/activity_table.py; do not edit. Regenerate from the repository root with\n")
    text.write(f"# {command}\n")
    text.write(f"# workload window {workload['window']['from_ns'][1]} to {workload['window']['to_ns'][1]} ns, "
               f"{counted['workload']['']['edges']} clk edges; memory test window "
               f"{memory_test['window']['from_ns'][1]} to {memory_test['window']['to_ns'][1]} ns, "
               f"{counted['memory_test']['']['edges']} clk edges\n")
    table = csv.writer(text, lineterminator="\n")
    table.writerow(header)
    table.writerows(rows)
    table.writerow(total_row)
    text.write(f"# workload {workload['power']:.2f} mW, saving {totals['saving']:.2f} mW, after gating "
               f"{after:.2f} mW against the aim of at most {args.aim_mw:.1f} mW ("
               f"{'met' if after <= args.aim_mw else f'{after - args.aim_mw:.2f} mW short'})\n")
    text.write(f"# memory test {memory_test['power']:.2f} mW, saving {totals['memory_saving']:.2f} mW with the same "
               f"gates, after gating {memory_after:.2f} mW\n")
    with open(args.out, "w") as target:
        target.write(text.getvalue())
    print(text.getvalue(), end="")


if __name__ == "__main__":
    main()
