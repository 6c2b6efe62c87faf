// Revision byte

module revision_id (
  output logic [7:0] revision
);

  localparam logic [7:0] REVISION = 8'h03;

  // Tie each bit with a cell of its own, which a metal-only change can rewire
  for (genvar i = 0; i < 8; i++) begin : gen_bit
    if (REVISION[i]) begin : gen_high
      sg13g2_tiehi u_tie (
        .L_HI (revision[i])
      );
    end else begin : gen_low
      sg13g2_tielo u_tie (
        .L_LO (revision[i])
      );
    end
  end

endmodule
