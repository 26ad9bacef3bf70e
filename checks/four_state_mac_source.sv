// Sends a few packets of random bytes on a MAC receive stream once its start time has passed.
`timescale 1ns/1ps

module four_state_mac_source #(
  parameter realtime START = 300ns,
  parameter int      PACKETS = 6
) (
  input  logic         clk,
  input  logic         tready,
  output logic [255:0] tdata,
  output logic [31:0]  tkeep,
  output logic         tlast,
  output logic         tvalid
);

  initial begin
    tvalid = 1'b0;
    tlast = 1'b0;
    tdata = '0;
    tkeep = '0;
    #(START);
    @(posedge clk);
    for (int packet = 0; packet < PACKETS; packet++) begin
      for (int beat = 0; beat < 2 + packet % 4; beat++) begin
        tvalid <= 1'b1;
        tdata <= {8{$urandom()}};
        tlast <= beat == 1 + packet % 4;
        tkeep <= (beat == 1 + packet % 4) ? 32'h0000_ffff : '1;
        do begin
          @(posedge clk);
        end while (tready !== 1'b1);
      end
      tvalid <= 1'b0;
      tlast <= 1'b0;
      tdata <= '0;
      tkeep <= '0;
      repeat (3) @(posedge clk);
    end
  end

endmodule
