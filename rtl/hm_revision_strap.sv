module hm_revision_strap #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] value
);

  // One tie cell a bit, each with both outputs. A revision moves a bit to the other output of its own cell in
  // contact and metal layers alone, so the base layers serve every revision.
  for (genvar i = 0; i < 8; i++) begin : g_bit
    logic high;
    logic low;

    sky130_fd_sc_hd__conb_1 u_tie (
      .HI (high),
      .LO (low)
    );

    assign value[i] = VALUE[i] ? high : low;
  end

endmodule
