`timescale 1ns/1ps

module handover_check #(
  parameter int LANES = 2,
  parameter int HANDOVER_CYCLE = 2,
  parameter int VERIFY_PATH = 7,
  parameter int SHOWN = 4
) (
  input wire             clk,
  input wire             rst_n,
  input wire [6:0]       window,
  input wire [7:0]       cycle,
  input wire [8:0]       keypoints,
  input wire [LANES-1:0] issue,
  input wire [LANES-1:0] counting,
  input wire [LANES-1:0] count_clear,
  input wire [7:0]       index0,
  input wire [7:0]       index1
);

  typedef enum int {HANDOVER, HYPOTHESIS, PATH, UNISSUED, KINDS} kind_t;

  typedef struct {
    int     window;
    int     entry;
    longint issued;
    bit     late;
  } entry_t;

  entry_t flight [LANES][$];

  longint clocks = 0;
  int     errors [KINDS];
  int     counted_full = 0;
  int     longest = 0;
  int     latest_cycle = -1;

  initial
    foreach (errors[kind])
      errors[kind] = 0;

  task automatic report(input kind_t kind, input string message);
    begin
      errors[kind]++;
      if (errors[kind] <= SHOWN)
        $error("handover: %s", message);
    end
  endtask

  // Every entry that a lane issues is followed to its counter: it must be
  // counted within the 7 clocks of the verify path, after the handover of the
  // window that read it and before the next one, and never in a handover
  // cycle, where count_clear wins. Lanes keep their entries in order.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++)
        flight[lane].delete();
    end else begin
      clocks++;
      for (int lane = 0; lane < LANES; lane++) begin
        entry_t entry;
        int     target;
        int     latency;

        // oldest entry against the path
        if (flight[lane].size() != 0 && !flight[lane][0].late &&
            int'(clocks - flight[lane][0].issued) + 1 > VERIFY_PATH) begin
          flight[lane][0].late = 1'b1;
          report(PATH, $sformatf("lane %0d has not counted entry %0d of window %0d within %0d clocks of its address register",
                                 lane, flight[lane][0].entry, flight[lane][0].window, VERIFY_PATH));
        end

        // counted entries
        if (counting[lane]) begin
          if (flight[lane].size() == 0) begin
            report(UNISSUED, $sformatf("lane %0d counts in cycle %0d of window %0d with no entry in flight",
                                       lane, cycle, window));
          end else begin
            entry = flight[lane].pop_front();
            latency = int'(clocks - entry.issued) + 1;
            if (latency > longest)
              longest = latency;
            target = (cycle > HANDOVER_CYCLE) ? int'(window) : int'(window) - 1;
            if (count_clear[lane])
              report(HANDOVER, $sformatf("lane %0d counts entry %0d of window %0d in cycle %0d of window %0d, the handover cycle, where count_clear drops it",
                                         lane, entry.entry, entry.window, cycle, window));
            else if (target != entry.window)
              report(HYPOTHESIS, $sformatf("lane %0d counts entry %0d of window %0d in cycle %0d of window %0d, for the next hypothesis",
                                           lane, entry.entry, entry.window, cycle, window));
            if (keypoints == 9'd256) begin
              counted_full++;
              if (int'(window) != entry.window && int'(cycle) > latest_cycle)
                latest_cycle = cycle;
            end
          end
        end

        // issued entries
        if (issue[lane]) begin
          entry.window = window;
          entry.entry = (lane == 0) ? index0 : index1;
          entry.issued = clocks;
          entry.late = 1'b0;
          flight[lane].push_back(entry);
        end
      end
    end
  end

  final begin
    $display("handover: %0d entries counted at 256 keypoints, the last in cycle %0d of the next window, verify path at most %0d clocks",
             counted_full, latest_cycle, longest);
    $display("handover: %0d counted in a handover cycle, %0d for the next hypothesis, %0d past %0d clocks, %0d with no entry",
             errors[HANDOVER], errors[HYPOTHESIS], errors[PATH], VERIFY_PATH, errors[UNISSUED]);
  end

endmodule

bind ransac handover_check u_handover_check (
  .clk(datapath_clk),
  .rst_n(rst_n),
  .window(window),
  .cycle(cycle),
  .keypoints(keypoints),
  .issue({u_lane1.issue, u_lane0.issue}),
  .counting({u_lane1.counting, u_lane0.counting}),
  .count_clear({u_lane1.count_clear, u_lane0.count_clear}),
  .index0(rv_index0),
  .index1(rv_index1)
);
