package memory_clock_tally;
  int monitors;
  int finished;
  int errors;
  int closing_edges;
endpackage

module memory_clock_monitor #(
  parameter string PORT = "write"
) (
  input logic clk,
  input logic port_clock,
  input logic select
);

  timeunit 1ns;
  timeprecision 1ps;

  int rises;
  int rises_counted;
  int closing_edges;
  logic selected;
  logic closing_due;

  initial begin
    memory_clock_tally::monitors++;
    closing_due = 1'b0;
  end

  // port clock rises and the select taken
  // An unknown select counts as asserted, since the macro may then hold a row open.
  always @(posedge port_clock) begin
    if (port_clock === 1'b1) begin
      rises++;
      selected = select !== 1'b0;
    end
  end

  // rises counted at the falling edge of clk
  // The gated clock rises a few delta cycles after clk, so the rises of each cycle are compared at the
  // falling edge rather than at the rising edge of clk.
  always @(negedge clk) begin
    int cycle_rises;
    cycle_rises = rises - rises_counted;
    rises_counted = rises;
    if (cycle_rises > 1) begin
      memory_clock_tally::errors++;
      $error("%m: %s port clock rose %0d times in one clk cycle, at %.1f ns", PORT, cycle_rises, $realtime);
    end
    if (closing_due && cycle_rises == 0) begin
      memory_clock_tally::errors++;
      $error("%m: %s port clock missed the closing edge after an access, at %.1f ns", PORT, $realtime);
    end
    if (closing_due && cycle_rises > 0) begin
      closing_edges++;
    end
    closing_due = cycle_rises > 0 && selected;
  end

  // summary of every port
  final begin
    memory_clock_tally::closing_edges += closing_edges;
    memory_clock_tally::finished++;
    if (memory_clock_tally::finished == memory_clock_tally::monitors) begin
      if (memory_clock_tally::errors == 0 && memory_clock_tally::closing_edges > 0) begin
        $display("MEMORY CLOCK PASS: %0d closing edges seen on %0d ports", memory_clock_tally::closing_edges,
                 memory_clock_tally::monitors);
      end else begin
        $error("MEMORY CLOCK FAIL: %0d errors, %0d closing edges seen on %0d ports", memory_clock_tally::errors,
               memory_clock_tally::closing_edges, memory_clock_tally::monitors);
      end
    end
  end

endmodule

bind hm_sram memory_clock_monitor #(
  .PORT ("write")
) u_write_clock_monitor (
  .clk        (clk),
  .port_clock (write_clock),
  .select     (write_enable)
);

bind hm_sram memory_clock_monitor #(
  .PORT ("read")
) u_read_clock_monitor (
  .clk        (clk),
  .port_clock (read_clock),
  .select     (read_enable)
);
