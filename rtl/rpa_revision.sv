// Metal-programmable revision field, one tie-high and one tie-low cell a bit.
module rpa_revision #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] revision
);

  // Both cells of a bit stay in the layout side by side, so that a bit is
  // inverted by moving its net from one output to the other in metal alone.
  for (genvar index = 0; index < 8; index++) begin : gen_bit
    logic high;
    logic low;

    (* keep *) TIEHIx1_ASAP7_75t_R u_high (.H(high));
    (* keep *) TIELOx1_ASAP7_75t_R u_low (.L(low));

    assign revision[index] = VALUE[index] ? high : low;
  end

endmodule
