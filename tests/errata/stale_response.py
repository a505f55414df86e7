#!/usr/bin/env python3
"""Proof that no bus access takes the response of another when hresetn cuts a core access, at free clocks."""

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "mutants"))

from proof import CORE_TIES, ROOT, Failure, before_end, check_lines, prove, replace_once

# every line of the bus side that loads the request fields or takes the core's response
SLAVE_LINES = [
    "output reg         access_write,",
    "output reg  [31:0] access_write_data,",
    "localparam STATE_CORE_RESPONSE = 3'd4;",
    "reg  [15:2] request_address;",
    "reg  [31:0] core_read_data;",
    "reg         core_error;",
    "state <= STATE_CORE_RESPONSE;",
    "STATE_CORE_RESPONSE: begin",
    "if (core_error) begin",
    "if (state == STATE_CORE_WAIT && core_ready) begin",
    "access_write <= pending_write;",
    "request_address <= pending_address;",
    "access_write_data <= hwdata;",
    "if (state == STATE_CORE_REQUEST && acknowledge_hclk) begin",
    "core_read_data <= access_read_data;",
    "core_error <= access_error;",
    "assign access_address = {request_address, 2'b00};",
    "assign hrdata = core_response ? core_read_data : register_read_data;",
]
SLAVE_PATTERN = r"\b(access_write|request_address|access_write_data|core_read_data|core_error|STATE_CORE_RESPONSE)\b|if \(state == STATE_CORE_"

# every line of the core side that takes a request, acknowledges it or writes its response
CORE_LINES = [
    "output reg         access_acknowledge,",
    "output reg  [31:0] access_read_data,",
    "output reg         access_error,",
    "localparam STATE_IDLE          = 3'd0;",
    "localparam STATE_DECODE        = 3'd1;",
    "localparam STATE_HOLD          = 3'd6;",
    "reg         held_write;",
    "reg  [15:2] held_address;",
    "reg  [31:0] held_write_data;",
    "if (state == STATE_IDLE && core_up && request_clk) begin",
    "held_write <= access_write;",
    "held_address <= access_address[15:2];",
    "held_write_data <= access_write_data;",
    "wire decode_now     = (state == STATE_DECODE) & request_clk;",
    "state <= STATE_IDLE;",
    "access_acknowledge <= 1'b0;",
    "end else if (state == STATE_IDLE) begin",
    "if (core_up && request_clk) begin",
    "state <= STATE_DECODE;",
    "end else if (state == STATE_HOLD) begin",
    "state <= STATE_IDLE;",
    "access_acknowledge <= 1'b0;",
    "state <= STATE_IDLE;",
    "STATE_DECODE: begin",
    "state <= STATE_HOLD;",
    "access_acknowledge <= 1'b1;",
    "state <= STATE_HOLD;",
    "access_acknowledge <= 1'b1;",
    "state <= STATE_HOLD;",
    "access_acknowledge <= 1'b1;",
    "state <= STATE_HOLD;",
    "access_acknowledge <= 1'b1;",
    "access_error <= register_error;",
    "access_read_data <= register_value;",
    "access_error <= map_refused;",
    "access_error <= table_refused;",
    "access_error <= 1'b1;",
    "access_error <= 1'b1;",
    "access_error <= 1'b0;",
    "access_read_data <= held_address[2] ? kt_port0_word1 : kt_port0_word0;",
    "access_read_data <= bus_rm_read_data;",
]
CORE_PATTERN = r"\b(access_acknowledge|access_read_data|access_error|STATE_IDLE|STATE_HOLD|STATE_DECODE)\b|^\s*(reg\s.*\bheld_|held_\w+ <=)|core_up && request_clk"

SLAVE_PORT = ("  output wire        core_up_hclk\n);\n",
              "  output wire        core_up_hclk,\n"
              "  output wire        request_raised,\n"
              "  output wire        response_held,\n"
              "  output wire [31:0] response_read_data,\n"
              "  output wire        response_error\n);\n")

SLAVE_SHADOW = """
  assign request_raised = state == STATE_CORE_WAIT && core_ready;
  assign response_held = state == STATE_CORE_RESPONSE;
  assign response_read_data = core_read_data;
  assign response_error = core_error;
"""

CORE_PORT = ("  output reg         core_up,\n",
             "  output reg         core_up,\n  output wire        request_taken,\n  output wire        request_decoded,\n")

CORE_SHADOW = """
  assign request_taken = state == STATE_IDLE && core_up && request_clk;
  assign request_decoded = decode_now;
"""

# either clock may toggle in any step, so the ratio is free and may change
# from one cycle to the next, and a clock may stop
HARNESS = """module stale_response_proof;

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

  // hresetn is asserted at any time and released on hclk
  (* anyseq *) wire        bus_reset;
  (* anyseq *) wire        bus_release;
  (* anyseq *) wire        core_reset;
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
  (* anyseq *) wire        choose;

  reg hresetn;

  always @(posedge hclk or posedge bus_reset) begin
    if (bus_reset)
      hresetn <= 1'b0;
    else
      hresetn <= bus_release;
  end

  initial assume (!hresetn);

CORE_RESET

  wire        access_request;
  wire        access_write;
  wire [15:0] access_address;
  wire [31:0] access_write_data;
  wire        access_acknowledge;
  wire [31:0] access_read_data;
  wire        access_error;
  wire        core_up;
  wire        request_raised;
  wire        response_held;
  wire [31:0] response_read_data;
  wire        response_error;
  wire        request_taken;
  wire        request_decoded;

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
    .core_up_hclk(),
    .request_raised(request_raised),
    .response_held(response_held),
    .response_read_data(response_read_data),
    .response_error(response_error)
  );

  core_registers u_core_registers (
    .clk(clk),
    .rst_n(rst_n),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_acknowledge(access_acknowledge),
    .access_read_data(access_read_data),
    .access_error(access_error),
    .core_up(core_up),
    .request_taken(request_taken),
    .request_decoded(request_decoded),
    CORE_TIES
  );

  // one request, chosen freely as it is raised, is watched. The request
  // fields hold it until the next request is raised, and in the response
  // states the bus transfer is the one that raised the last request.
  reg chosen = 1'b0;
  reg fields_watched = 1'b0;

  always @(posedge hclk) begin
    if (request_raised) begin
      fields_watched <= choose && !chosen;
      chosen <= chosen || choose;
    end
  end

  // the core serves what the fields held when it took the request
  reg core_watched = 1'b0;
  reg watched_decoded = 1'b0;
  reg decoded_twice = 1'b0;
  reg decoded_late = 1'b0;

  always @(posedge clk) begin
    if (request_taken)
      core_watched <= fields_watched;
    if (request_decoded && core_watched) begin
      watched_decoded <= 1'b1;
      if (watched_decoded)
        decoded_twice <= 1'b1;
      if (!fields_watched)
        decoded_late <= 1'b1;
    end
  end

  // watched response, held by the core while it acknowledges
  wire        serving_now = access_acknowledge && core_watched;
  reg         watched_served = 1'b0;
  reg  [31:0] watched_read_data;
  reg         watched_error;

  always @($global_clock) begin
    if (serving_now && !watched_served) begin
      watched_served <= 1'b1;
      watched_read_data <= access_read_data;
      watched_error <= access_error;
    end
  end

  wire        served = watched_served || serving_now;
  wire [31:0] served_read_data = watched_served ? watched_read_data : access_read_data;
  wire        served_error = watched_served ? watched_error : access_error;

  always @(*) begin
    if (hresetn && response_held && fields_watched) begin
      own_response: assert (served);
      own_error: assert (response_error == served_error);
      if (!access_write && !response_error)
        own_read_data: assert (response_read_data == served_read_data);
    end
    made_once: assert (!decoded_twice);
    served_before_next: assert (!decoded_late);
  end

endmodule
""".replace("    CORE_TIES\n", CORE_TIES)


# the watched access takes its own response, or is cut, served in the
# background and followed by another access that takes its response
COVERS = """
  reg watched_cut = 1'b0;
  reg watched_write = 1'b0;

  always @($global_clock) begin
    if (!hresetn && fields_watched && access_request && !served)
      watched_cut <= 1'b1;
    if (fields_watched)
      watched_write <= access_write;
  end

  always @(*) begin
    if (hresetn && response_held) begin
      own_response_taken: cover (fields_watched && served);
      next_after_cut: cover (!fields_watched && chosen && watched_cut && watched_served);
      next_after_cut_write: cover (!fields_watched && chosen && watched_cut && watched_decoded && watched_write);
    end
  end
"""

# the core is reset at power-up and rst_n then stays high
POWER_UP_RESET = """  reg rst_n = 1'b0;

  always @($global_clock) begin
    if (!core_reset)
      rst_n <= 1'b1;
  end
"""
ANY_RESET = """  wire rst_n = !core_reset;

  initial assume (core_reset);
"""

# the unbounded run's witness does not replay through the prover's own
# route for a multiclock model, so it is replayed here on the same model
REPLAY = """read_rtlil model/design_prep.il
delete */t:$print
hierarchy -simcheck
formalff -assume
flatten
setundef -undriven -anyseq
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
opt_clean
sim -r engine_0/trace.yw -vcd engine_0/trace.vcd -hdlname
"""


def replay(name):
    run = os.path.join(ROOT, "build", "mutants", name, name)
    subprocess.run(["yosys-witness", "aiw2yw", "engine_0/trace.aiw", "model/design_aiger.ywa", "engine_0/trace.yw"],
                   cwd=run, check=True, capture_output=True)
    with open(os.path.join(run, "replay.ys"), "w") as handle:
        handle.write(REPLAY)
    result = subprocess.run(["yosys", "-q", "replay.ys"], cwd=run, capture_output=True, text=True, timeout=300)
    with open(os.path.join(run, "engine_0", "trace.yw")) as handle:
        steps = len(json.load(handle)["steps"])
    failed = re.findall(r"Assertion (\S+) \((\S+)\) failed", result.stdout + result.stderr)
    if not failed:
        raise Failure(f"the witness in {run} does not fail an assertion when replayed")
    for assertion, place in failed:
        print(f"{name}: {assertion} ({place}) fails at step {steps - 1}, trace in {run}/engine_0/trace.vcd")


def reach(name, files, top, depth=80, timeout=300):
    """Runs the cover statements: 0 when every one is reached, 1 when one is not, 2 without a verdict."""
    work = os.path.join(ROOT, "build", "mutants", name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    for file_name, text in files.items():
        with open(os.path.join(work, file_name), "w") as handle:
            handle.write(text)
    job = f"[options]\nmode cover\ndepth {depth}\nmulticlock on\n\n[engines]\nsmtbmc yices\n\n[script]\n"
    job += "".join(f"read -formal {file_name}\n" for file_name in files)
    job += f"prep -top {top}\n\n[files]\n" + "".join(f"{file_name}\n" for file_name in files)
    with open(os.path.join(work, f"{name}.sby"), "w") as handle:
        handle.write(job)

    process = subprocess.Popen(["sby", "-f", f"{name}.sby"], cwd=work, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        output += f"\ntimed out after {timeout} s\n"
    with open(os.path.join(work, "sby.log"), "w") as handle:
        handle.write(output)
    for line in output.splitlines():
        if "reached cover statement" in line or "unreached cover statement" in line:
            print(f"{name}: {line.split('summary:')[-1].strip()}")
    status = os.path.join(work, name, "status")
    verdict = open(status).read().split()[0] if os.path.exists(status) else "ERROR"
    print(f"{name}: {verdict}, log in {work}/sby.log")
    return {"PASS": 0, "FAIL": 1}.get(verdict, 2)


def source(directory, name):
    path = os.path.join(directory, name)
    with open(path) as handle:
        return path, handle.read()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL folder (default: the project's rtl/)")
    parser.add_argument("--core-reset", action="store_true", help="let rst_n fall and rise at any time as well")
    parser.add_argument("--cover", action="store_true", help="reach a cut access served in the background instead")
    arguments = parser.parse_args()

    slave_path, slave = source(arguments.rtl, "ahb_slave.v")
    core_path, core = source(arguments.rtl, "core_registers.v")
    check_lines(slave_path, slave, SLAVE_PATTERN, SLAVE_LINES)
    check_lines(core_path, core, CORE_PATTERN, CORE_LINES)

    slave = replace_once(slave_path, slave, SLAVE_PORT[0], SLAVE_PORT[1], "the core_up_hclk port")
    slave = before_end(slave_path, slave, SLAVE_SHADOW)
    core = replace_once(core_path, core, CORE_PORT[0], CORE_PORT[1], "the core_up port")
    core = before_end(core_path, core, CORE_SHADOW)
    files = {
        "sync_2ff.v": source(arguments.rtl, "sync_2ff.v")[1],
        "ahb_slave_shadow.sv": slave,
        "core_registers_shadow.sv": core,
        "harness.sv": HARNESS.replace("CORE_RESET\n", ANY_RESET if arguments.core_reset else POWER_UP_RESET),
    }
    name = "stale_response_core_reset" if arguments.core_reset else "stale_response"
    note = " with core resets" if arguments.core_reset else ""
    if arguments.cover:
        files["harness.sv"] = before_end("harness", files["harness.sv"], COVERS)
        return reach(f"{name}_cover", files, "stale_response_proof")
    verdict = prove(name, files, "stale_response_proof", note, multiclock=True)
    if verdict == 1:
        replay(name)
    return verdict


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, subprocess.SubprocessError) as error:
        print(f"stale_response: ERROR, {error}")
        sys.exit(2)
