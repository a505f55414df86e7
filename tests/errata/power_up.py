#!/usr/bin/env python3
"""Proofs of the power-up with hclk stopped or running while rst_n is low: the core serves no access that a master did not make, core_up rises on time, and IRQ_STATUS shows no core event that did not happen."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "mutants"))

from proof import CORE_TIES, ROOT, Failure, before_end, check_lines, prove, replace_once
from stale_response import reach

# every line of the bus side that raises or clears the request, loads its
# fields or resets a synchroniser, as release 1.2 has them
SLAVE_LINES = [
    "output reg         access_request,",
    "output reg         access_write,",
    "output reg  [31:0] access_write_data,",
    "reg  [15:2] request_address;",
    ".rst_n(1'b1),",
    ".rst_n(1'b1),",
    "wire settled           = settle[3] & ~access_request;",
    "access_request <= access_request ? (core_up_hclk & ~acknowledge_hclk)",
    ": (state == STATE_CORE_WAIT && core_ready);",
    "if (state == STATE_CORE_WAIT && core_ready) begin",
    "access_write <= pending_write;",
    "request_address <= pending_address;",
    "access_write_data <= hwdata;",
    "assign access_address = {request_address, 2'b00};",
]
SLAVE_PATTERN = (r"^(?!\s*//).*(\b(access_request|access_write|request_address|access_write_data)\b"
                 r"|\.rst_n\(|STATE_CORE_WAIT && core_ready)")

# every line of the core side that brings core_up up, takes a request or decodes it
CORE_LINES = [
    "output reg         core_up,",
    "wire startup_done = &startup;",
    "core_up <= 1'b0;",
    "if (!startup_done) begin",
    "if (startup_done && !request_clk) begin",
    "core_up <= 1'b1;",
    "if (state == STATE_IDLE && core_up && request_clk) begin",
    "held_write <= access_write;",
    "held_address <= access_address[15:2];",
    "held_write_data <= access_write_data;",
    "wire decode_now     = (state == STATE_DECODE) & request_clk;",
    "wire register_store = decode_now & register_window & held_write & register_mapped & register_writable;",
    "if (core_up && request_clk) begin",
    "state <= STATE_DECODE;",
    "if (decode_now) begin",
]
CORE_PATTERN = r"^(?!\s*//).*(\b(startup_done|core_up|decode_now)\b|held_\w+ <=|state <= STATE_DECODE)"

# the core's reset synchroniser, through which rst_n reaches the core
RESET_LINES = [
    "always @(posedge clk or negedge rst_n_in) begin",
    "stage1 <= 1'b0;",
    "stage2 <= 1'b0;",
    "stage1 <= 1'b1;",
    "stage2 <= stage1;",
    ".A0(stage2),",
    ".S(test_mode),",
]
RESET_PATTERN = r"stage[12] <=|\.A0\(|\.S\(|always @"

# the core's event toggles, which change only with a core event
EVENT_LINES = [
    "event_result_toggle <= 1'b0;",
    "event_skip_toggle <= 1'b0;",
    "event_drop_toggle <= 1'b0;",
    "event_result_toggle <= event_result_toggle ^ result_valid;",
    "event_skip_toggle <= event_skip_toggle ^ (frame_skipped_bad | frame_skipped_overrun);",
    "event_drop_toggle <= event_drop_toggle ^ result_dropped;",
]
EVENT_PATTERN = r"\bevent_\w+_toggle <="

# every line of the bus registers that synchronises the toggles or sets and
# clears an IRQ_STATUS bit
REGISTER_LINES = [
    "reg  [3:0]  irq_status;",
    "output reg         irq",
    ".rst_n(1'b1),",
    ".d({event_drop_toggle, event_skip_toggle, event_result_toggle}),",
    ".q(toggle_hclk)",
    "toggle_delayed <= 3'b000;",
    "toggle_last <= 3'b000;",
    "core_up_delayed <= 1'b0;",
    "core_up_settled <= 1'b0;",
    "toggle_delayed <= toggle_hclk;",
    "toggle_last <= toggle_delayed;",
    "core_up_delayed <= core_up_hclk;",
    "core_up_settled <= core_up_delayed;",
    "wire       events_trusted = core_up_hclk & core_up_delayed & core_up_settled;",
    "wire [2:0] core_events    = (toggle_delayed ^ toggle_last) & {3{events_trusted}};",
    "wire       core_reset_seen = core_up_delayed & ~core_up_hclk;",
    "wire [3:0] irq_set        = {core_reset_seen, core_events};",
    "wire [3:0] irq_clear       = (register_write && register_index == 3'd1) ? register_write_data : 4'b0000;",
    "wire [3:0] irq_status_next = (irq_status & ~irq_clear) | irq_set;",
    "irq_status <= 4'b0000;",
    "irq_status <= irq_status_next;",
]
REGISTER_PATTERN = (r"^(?!\s*//).*(\b(irq_status|irq_status_next|toggle_hclk|toggle_delayed|toggle_last|core_up_delayed|core_up_settled"
                    r"|events_trusted|core_events|core_reset_seen|irq_set|irq_clear)\b\s*(<=|=)|\birq_status;"
                    r"|output reg\s+irq\b|\.rst_n\(1'b1\)|\.d\(\{event|\.q\(toggle)")

CORE_PORT = ("  output reg         core_up,\n",
             "  output reg         core_up,\n"
             "  output wire        decoding,\n"
             "  output wire        request_decoded,\n"
             "  output wire        start_held,\n")

CORE_SHADOW = """
  assign decoding = state == STATE_DECODE;
  assign request_decoded = decode_now;
  assign start_held = startup_done && !core_up && request_clk;
"""

REGISTER_PORT = ("  output reg         irq\n);\n",
                 "  output reg         irq,\n"
                 "  output wire [3:0]  status_value\n"
                 ");\n")

REGISTER_SHADOW = """
  assign status_value = irq_status;
"""

# the variant without the start-up hold-off
FAULT = ("if (startup_done && !request_clk) begin", "if (startup_done) begin")

HARNESS = """// behavioural model of the reset synchroniser's bypass multiplexer
module sky130_fd_sc_hd__mux2_4 (
  input  wire A0,
  input  wire A1,
  input  wire S,
  output wire X
);

  assign X = S ? A1 : A0;

endmodule

module power_up_proof;

  // either clock may toggle in any step, so the ratio is free and may change
  // from one cycle to the next, and a clock may stop
  (* anyseq *) wire clk_toggle;
  (* anyseq *) wire hclk_toggle;
  reg clk = 1'b0;
  reg hclk = 1'b0;

  always @(*)
    assume (clk_toggle || hclk_toggle);

  always @($global_clock) begin
    if (clk_toggle)
      clk <= !clk;
    if (hclk_toggle)
      hclk <= !hclk;
  end

  // rst_n is low at power-up and rises once; the rising hclk edges that
  // sample it low are counted
  (* anyseq *) wire core_release;
  reg       rst_n = 1'b0;
  reg [1:0] reset_edges = 2'd0;

  always @(posedge hclk) begin
    if (!rst_n && reset_edges != 2'd3)
      reset_edges <= reset_edges + 2'd1;
  end

  always @($global_clock) begin
    if (core_release && RELEASE)
      rst_n <= 1'b1;
  end

CLOCK_RULE
  // hresetn is asserted at power-up and at any time after, and released on hclk
  (* anyseq *) wire        bus_reset;
  (* anyseq *) wire        bus_release;
  (* anyseq *) wire        hsel;
  (* anyseq *) wire [15:0] haddr;
  (* anyseq *) wire [1:0]  htrans;
  (* anyseq *) wire        hwrite;
  (* anyseq *) wire [2:0]  hsize;
  (* anyseq *) wire        hready;
  (* anyseq *) wire [31:0] hwdata;
  (* anyseq *) wire        phase_detecting;
  (* anyseq *) wire        phase_matching;
  (* anyseq *) wire        phase_ransac;
  (* anyseq *) wire        xf_valid;
  (* anyseq *) wire [31:0] bus_rm_read_data;
  (* anyseq *) wire        bus_kt_grant;
  (* anyseq *) wire [31:0] kt_port0_word0;
  (* anyseq *) wire [31:0] kt_port0_word1;

  reg hresetn;

  always @(posedge hclk or posedge bus_reset) begin
    if (bus_reset)
      hresetn <= 1'b0;
    else
      hresetn <= bus_release;
  end

  initial assume (!hresetn);

  wire core_rst_n;

  reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(1'b0),
    .rst_n_out(core_rst_n)
  );

  wire        access_request;
  wire        access_write;
  wire [15:0] access_address;
  wire [31:0] access_write_data;
  wire        access_acknowledge;
  wire [31:0] access_read_data;
  wire        access_error;
  wire        core_up;
  wire        decoding;
  wire        request_decoded;
  wire        start_held;

REGISTER_FILE
  ahb_slave u_ahb_slave (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hready(hready),
    .hwdata(hwdata),
    .hreadyout(),
    .hresp(),
    .hrdata(),
    .register_index(),
    .register_write(),
    .register_write_data(),
    .register_read_data(32'd0),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_acknowledge(access_acknowledge),
    .access_read_data(access_read_data),
    .access_error(access_error),
    .core_up(core_up),
    .core_up_hclk()
  );

  core_registers u_core_registers (
    .clk(clk),
    .rst_n(core_rst_n),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_acknowledge(access_acknowledge),
    .access_read_data(access_read_data),
    .access_error(access_error),
    .core_up(core_up),
    .decoding(decoding),
    .request_decoded(request_decoded),
    .start_held(start_held),
    CORE_TIES
  );

  // the request rises only on the edge that loads its fields from a bus
  // transfer, so a rise marks fields that a master made. The core's take
  // (the step into decode) uses them up, and what the core holds is marked
  // from the fields as they stood before its edge. A request that is high at
  // power-up is not a rise.
  reg last_request = 1'b1;
  reg last_decoding = 1'b0;
  reg fields_made = 1'b0;
  reg held_made = 1'b0;

  wire raised = access_request && !last_request;
  wire taken = decoding && !last_decoding;
  wire fields_made_now = raised || (fields_made && !taken);
  wire held_made_now = taken ? fields_made : held_made;

  always @($global_clock) begin
    last_request <= access_request;
    last_decoding <= decoding;
    fields_made <= fields_made_now;
    held_made <= held_made_now;
  end

COVER_STATE
  always @(*) begin
CHECKS  end

endmodule
""".replace("    CORE_TIES\n", CORE_TIES)

# the core decodes only requests that a master made, each once
ACCESS_CHECK = """    if (request_decoded)
      made_by_master: assert (held_made_now);
"""

# core_up rises on the edge after the start-up count ends, so BUS_STATUS
# shows it at the 18th clk edge after rst_n, as the interface states
START_CHECK = """    core_up_on_time: assert (!start_held);
"""

# the core's event inputs are tied off, so no bit of IRQ_STATUS that a core
# event sets may ever be 1. hresetn is free as in the other checks, released
# on any hclk edge in any order against rst_n, which is all that the interface
# asks of it. Bit 3 (core_reset) is set when the core is seen going into
# reset, which is no core event, so it is left out
EVENT_CHECK = """    no_false_result: assert (!status_value[0]);
    no_false_frame_skipped: assert (!status_value[1]);
    no_false_result_dropped: assert (!status_value[2]);
"""

REGISTER_FILE = """  wire [2:0]  register_index;
  wire        register_write;
  wire [3:0]  register_write_data;
  wire [31:0] register_read_data;
  wire        core_up_hclk;
  wire        event_result_toggle;
  wire        event_skip_toggle;
  wire        event_drop_toggle;
  wire [3:0]  status_value;

  register_file u_register_file (
    .hclk(hclk),
    .hresetn(hresetn),
    .register_index(register_index),
    .register_write(register_write),
    .register_write_data(register_write_data),
    .register_read_data(register_read_data),
    .core_up_hclk(core_up_hclk),
    .event_result_toggle(event_result_toggle),
    .event_skip_toggle(event_skip_toggle),
    .event_drop_toggle(event_drop_toggle),
    .pixel_drops_gray(16'd0),
    .irq(),
    .status_value(status_value)
  );

"""

# a request high at power-up while the core is in reset, then an access
# that a master made, decoded by the core
COVERS = """    if (!rst_n)
      request_at_power_up: cover (access_request && !fields_made);
    if (request_decoded && held_made_now)
      master_access_after: cover (seen_power_up_request);
"""

POWER_UP_SEEN = """  reg seen_power_up_request = 1'b0;

  always @($global_clock) begin
    if (!rst_n && access_request && !fields_made)
      seen_power_up_request <= 1'b1;
  end

"""

# without the hold-off, a powered-up request can be a write to CONTROL
SPURIOUS_STATE = """  reg last_control_write = 1'b0;
  reg held_control_write = 1'b0;

  wire held_control_write_now = taken ? last_control_write : held_control_write;

  always @($global_clock) begin
    last_control_write <= access_write && access_address == 16'h0040;
    held_control_write <= held_control_write_now;
  end

"""

SPURIOUS_COVER = """    if (request_decoded && !held_made_now)
      spurious_control_write: cover (held_control_write_now);
"""

# hclk does not toggle while rst_n is low, so it starts after rst_n rises
STOPPED = """  always @(*) begin
    if (!rst_n)
      assume (!hclk_toggle);
  end

"""

# hresetn is not released on the first HOLD rising hclk edges of power-up
BUS_RESET_HOLD = """  reg [1:0] bus_edges = 2'd0;

  always @(posedge hclk) begin
    if (bus_edges != 2'd3)
      bus_edges <= bus_edges + 2'd1;
  end

  always @(*) begin
    if (bus_edges <= 2'dHOLD)
      assume (!hresetn);
  end

"""


def source(directory, name):
    path = os.path.join(directory, name)
    with open(path) as handle:
        return path, handle.read()


def read_trace(path, names):
    """Values of the named signals (the harness's own, or under an instance) at every step of a trace."""
    codes = {}
    scope = []
    rows = []
    values = {}
    with open(path) as handle:
        for line in handle:
            word = line.split()
            if not word:
                continue
            if word[0] == "$scope":
                scope.append(word[2])
            elif word[0] == "$upscope":
                scope.pop()
            elif word[0] == "$var":
                name = ".".join(scope[1:] + [word[4]])
                if name in names:
                    codes.setdefault(word[3], []).append(name)
            elif word[0].startswith("#"):
                if values:
                    rows.append(dict(values))
            elif word[0].startswith("b"):
                for name in codes.get(word[1], []):
                    values[name] = word[0][1:]
            elif word[0][0] in "01xz":
                for name in codes.get(word[0][1:], []):
                    values[name] = word[0][0]
    rows.append(dict(values))
    return rows


def show_access(work, name):
    """Names the failed assertion and the access that the core decodes at the end of the trace."""
    with open(os.path.join(work, "sby.log")) as handle:
        log = handle.read()
    failed = re.findall(r"failed assertion power_up_proof\.(\w+) .* step (\d+)", log)
    if not failed:
        raise Failure(f"the bounded run in {work} names no failed assertion")
    trace = os.path.join(work, name, "engine_0", "trace.vcd")
    for assertion, step in failed:
        print(f"{name}: {assertion} fails at step {step}, trace in {trace}")
    fields = ["u_core_registers.held_write", "u_core_registers.held_address", "u_core_registers.held_write_data"]
    last = read_trace(trace, fields)[-1]
    if failed[0][0] == "made_by_master" and all(field in last for field in fields):
        write, address, data = (int(last[field], 2) for field in fields)
        kind = "write" if write else "read"
        print(f"{name}: the core decodes a {kind} of 0x{address << 2:04x}" + (f", data 0x{data:08x}" if write else "")
              + ", which no master made")


def show_events(work, name):
    """Gives the steps at which the resets, the clocks and core_up first rise, and the step that sets the false bit."""
    trace = os.path.join(work, name, "engine_0", "trace.vcd")
    stages = ["u_register_file.u_event_sync.stage1", "u_register_file.u_event_sync.stage2",
              "u_ahb_slave.u_core_up_sync.stage1", "u_ahb_slave.u_core_up_sync.stage2"]
    signals = ["rst_n", "core_up", "hclk", "hresetn", "status_value"]
    steps = {}
    for row in read_trace(trace, set(["smt_step"] + signals + stages)):
        if "smt_step" in row:
            steps.setdefault(int(row["smt_step"], 2), row)
    if not steps or not all(signal in steps[0] for signal in signals + stages):
        raise Failure(f"the trace {trace} lacks the signals of the power-up")
    rises = []
    for signal in signals[:4]:
        rise = [step for step in sorted(steps) if steps[step][signal] == "1"]
        rises.append(f"{signal} at step {rise[0]}" if rise else f"{signal} never")
    print(f"{name}: first rise of " + ", ".join(rises))
    event_start = ", ".join(f"{stage.split('.')[-1]} {steps[0][stage]}" for stage in stages[:2])
    core_up_start = ", ".join(f"{stage.split('.')[-1]} {steps[0][stage]}" for stage in stages[2:])
    print(f"{name}: the event synchroniser powers up as {event_start} (drop, skip, result), "
          f"the core_up synchroniser as {core_up_start}")
    for step in sorted(steps):
        value = int(steps[step]["status_value"], 2)
        if value & 7:
            bits = [field for index, field in enumerate(["result", "frame_skipped", "result_dropped"]) if value >> index & 1]
            print(f"{name}: IRQ_STATUS.{' and '.join(bits)} is set at step {step} with no core event")
            break


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL folder (default: the project's rtl/)")
    parser.add_argument("--case", choices=["stopped", "rule"], required=True,
                        help="hclk stopped while rst_n is low, or the power-up rule kept")
    parser.add_argument("--cycles", type=int, default=3, choices=[0, 1, 2, 3],
                        help="rising hclk edges required while rst_n is low in the rule case (default 3)")
    parser.add_argument("--check", choices=["access", "start-up", "events"], default="access",
                        help="no access that a master did not make (default), core_up on time, "
                             "or no IRQ_STATUS event bit without a core event")
    parser.add_argument("--hresetn-edges", type=int, default=0, choices=[0, 1, 2],
                        help="hresetn is not released on the first N rising hclk edges (default 0, any edge)")
    parser.add_argument("--fault", action="store_true", help="take away the core's start-up hold-off")
    parser.add_argument("--cover", action="store_true", help="reach a power-up request and a later master access")
    arguments = parser.parse_args()

    slave_path, slave = source(arguments.rtl, "ahb_slave.v")
    core_path, core = source(arguments.rtl, "core_registers.v")
    reset_path, reset = source(arguments.rtl, "reset_sync.v")
    check_lines(slave_path, slave, SLAVE_PATTERN, SLAVE_LINES)
    check_lines(core_path, core, CORE_PATTERN, CORE_LINES)
    check_lines(reset_path, reset, RESET_PATTERN, RESET_LINES)
    events = arguments.check == "events"
    if events:
        register_path, register = source(arguments.rtl, "register_file.v")
        check_lines(core_path, core, EVENT_PATTERN, EVENT_LINES)
        check_lines(register_path, register, REGISTER_PATTERN, REGISTER_LINES)
        register = replace_once(register_path, register, REGISTER_PORT[0], REGISTER_PORT[1], "the irq port")
        register = before_end(register_path, register, REGISTER_SHADOW)

    core = replace_once(core_path, core, CORE_PORT[0], CORE_PORT[1], "the core_up port")
    if arguments.fault:
        core = replace_once(core_path, core, FAULT[0], FAULT[1], "the start-up hold-off")
    core = before_end(core_path, core, CORE_SHADOW)

    stopped = arguments.case == "stopped"
    harness = HARNESS.replace("RELEASE", "1'b1" if stopped else f"reset_edges >= 2'd{arguments.cycles}")
    hold = BUS_RESET_HOLD.replace("HOLD", str(arguments.hresetn_edges)) if arguments.hresetn_edges else ""
    harness = harness.replace("CLOCK_RULE\n", (STOPPED if stopped else "") + hold)
    if events:
        harness = harness.replace("REGISTER_FILE\n", REGISTER_FILE)
        for port in ["register_index", "register_write", "register_write_data", "core_up_hclk",
                     "event_result_toggle", "event_skip_toggle", "event_drop_toggle"]:
            harness = replace_once("the harness", harness, f".{port}()", f".{port}({port})", f"the {port} connection")
        harness = replace_once("the harness", harness, ".register_read_data(32'd0)",
                               ".register_read_data(register_read_data)", "the register read data")
    else:
        harness = harness.replace("REGISTER_FILE\n", "")
    if arguments.cover:
        state, covers = POWER_UP_SEEN, COVERS
        if arguments.fault:
            state, covers = state + SPURIOUS_STATE, covers + SPURIOUS_COVER
        harness = harness.replace("COVER_STATE\n", state).replace("CHECKS", covers)
    else:
        harness = harness.replace("COVER_STATE\n", "")
        checks = {"access": ACCESS_CHECK, "start-up": START_CHECK, "events": EVENT_CHECK}
        harness = harness.replace("CHECKS", checks[arguments.check])
    files = {
        "sync_2ff.v": source(arguments.rtl, "sync_2ff.v")[1],
        "reset_sync.v": reset,
        "ahb_slave.v": slave,
        "core_registers_shadow.sv": core,
    }
    if events:
        files["register_file_shadow.sv"] = register
    files["harness.sv"] = harness

    name = "power_up_stopped" if stopped else f"power_up_rule_{arguments.cycles}"
    note = " with hclk stopped while rst_n is low" if stopped else f", {arguments.cycles} hclk edges while rst_n is low"
    if arguments.check == "start-up":
        name += "_start_up"
        note += ", core_up on time"
    if events:
        name += "_events"
        note += ", no false IRQ_STATUS event"
    if arguments.hresetn_edges:
        name += f"_hresetn_{arguments.hresetn_edges}"
        note += f", hresetn held over {arguments.hresetn_edges} hclk edges"
    if arguments.fault:
        name += "_fault"
        note += ", without the start-up hold-off"
    if arguments.cover:
        return reach(f"{name}_cover", files, "power_up_proof", timeout=120)

    verdict = prove(name, files, "power_up_proof", note, multiclock=True, timeout=120)
    if verdict == 1:
        # the multiclock trace of the unbounded run does not replay, so a
        # bounded run names the assertion and writes the trace
        trace = prove(f"{name}_trace", files, "power_up_proof", " (trace)", mode="bmc",
                      engine="smtbmc yices", multiclock=True, depth=80, timeout=120)
        if trace != 1:
            raise Failure("the bounded run found no trace of the failure")
        show_access(os.path.join(ROOT, "build", "mutants", f"{name}_trace"), f"{name}_trace")
        if events:
            show_events(os.path.join(ROOT, "build", "mutants", f"{name}_trace"), f"{name}_trace")
    return verdict


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, subprocess.SubprocessError) as error:
        print(f"power_up: ERROR, {error}")
        sys.exit(2)
