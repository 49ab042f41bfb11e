// Read compare: the expected beat is expanded from the random word that the
// tag unit registered with the head tag, so the returned beat is compared in
// the cycle it arrives and needs no delay stages
module rhe_compare (
  input  logic [1:0]   kind,
  input  logic [31:0]  seed,
  input  logic         invert,
  input  logic         row_odd,
  input  logic [31:0]  random,
  input  logic [127:0] data,
  output logic [127:0] diff,
  output logic         mismatch
);

  logic [127:0] expected;

  rhe_pattern_gen u_pattern (
    .kind    (kind),
    .seed    (seed),
    .invert  (invert),
    .row_odd (row_odd),
    .random  (random),
    .beat    (expected)
  );

  assign diff = data ^ expected;
  assign mismatch = |diff;

endmodule
