// CRC-6 of the flow key, which selects the key's row in one flow SRAM.
module dru_flow_hash #(
  parameter logic [5:0] GENERATOR = 6'b000011  // terms below x^6
) (
  input  logic [103:0] key,
  output logic [5:0]   row
);

  // Initial value zero, bit 103 first, no final inversion. The CRC is
  // linear, so each row bit is the parity of a fixed subset of key bits.
  // Writing it that way gives balanced XOR trees instead of the 104-step
  // chain of the serial form.
  function automatic logic [5:0][103:0] parity_masks();
    logic [5:0][103:0] masks;
    logic [5:0]        impulse;          // a single one fed in, then zeros
    impulse = GENERATOR;
    for (int i = 0; i < 104; i++) begin
      for (int j = 0; j < 6; j++) begin
        masks[j][i] = impulse[j];
      end
      impulse = {impulse[4:0], 1'b0} ^ ({6{impulse[5]}} & GENERATOR);
    end
    return masks;
  endfunction

  localparam logic [5:0][103:0] MASKS = parity_masks();

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      row[j] = ^(key & MASKS[j]);
    end
  end

endmodule
