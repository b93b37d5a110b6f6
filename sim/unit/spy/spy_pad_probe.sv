// SRAM_DQ pad driver probe

package spy_pads;
  logic [71:0] drive_on = '0;
  logic [71:0] drive_value = '0;
  int          found [72];
endpackage

// Bound into every BB, so the bench sees what each FPGA pad drives without naming the unit's
// hierarchy. The bench sounds SRAM_DQ at time zero with the bit number of every line (seven
// code steps and a marker step), and each probe reads its own number from the pad.
module spy_pad_probe (
  input logic T,
  input logic I,
  input logic B
);

  timeunit 1ns;
  timeprecision 1ps;

  int index = -1;

  initial begin
    int code = 0;
    #(0.5ns);
    for (int step = 0; step < 8; step++) begin
      code |= int'(B) << step;
      #(1ns);
    end
    if (code[7] && code[6:0] < 72) begin
      index = int'(code[6:0]);
      spy_pads::found[index]++;
    end
  end

  always @(T, I, index)
    if (index >= 0) begin
      spy_pads::drive_on[index] = !T;
      spy_pads::drive_value[index] = I;
    end

endmodule
