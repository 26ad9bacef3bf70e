// Sequence and format check of a lookup against its flow's table entry.
module seq_check (
  input  logic [15:0] entry_seq,
  input  logic [15:0] entry_offset,
  input  logic [1:0]  entry_format,

  input  logic [15:0] lookup_seq,
  input  logic [1:0]  lookup_format,
  input  logic        lookup_first,
  input  logic        lookup_last,

  output logic        accept,
  output logic [15:0] response_offset,
  output logic [15:0] next_seq,
  output logic [1:0]  next_format
);

  localparam logic [1:0] FORMAT_CLOSED = 2'd3;

  logic in_sequence;

  // Format code 3 never matches because the parser drops it.
  assign in_sequence = entry_format == lookup_format && entry_seq == lookup_seq;
  assign accept = lookup_first || in_sequence;
  assign response_offset = lookup_first ? 16'd0 : entry_offset;

  // NEXT STATE
  // The table adds the length to the offset one cycle later.
  assign next_seq = lookup_seq + 16'd1;
  assign next_format = lookup_last ? FORMAT_CLOSED : lookup_format;

endmodule
