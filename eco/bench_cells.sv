// Cell models for the release bench

`timescale 1ns/1ps

module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN
);

  logic state;

  // Set wins over reset, as in the kit's cell
  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      state <= 1'b1;
    end else if (!RESETN) begin
      state <= 1'b0;
    end else begin
      state <= D;
    end
  end

  assign QN = ~state;

endmodule

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable;

  // Take the enable while the clock is low
  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
