// Kit clock gate as a black box

// The proof cuts the gated clock to a free input, so the registers behind it may load at any
// step. That admits more behaviour than the real gate and keeps the proof sound.
(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule
