// The kit builds its flops, latches and clock gates from UDP tables, which Verilator cannot read, so these models
// stand in for them. Each is written with the RVT suffix and copied for every flavour like the kit's own models.

`define FLOP(name, edge_type) \
module name (output logic QN, input logic D, input logic CLK); \
  always_ff @(edge_type CLK) QN <= ~D; \
endmodule

`define FLOP_Q(name, edge_type) \
module name (output logic Q, input logic D, input logic CLK); \
  always_ff @(edge_type CLK) Q <= D; \
endmodule

`define SCAN_FLOP(name, edge_type) \
module name (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK); \
  always_ff @(edge_type CLK) QN <= SE ? ~SI : ~D; \
endmodule

`define LATCH(name, level) \
module name (output logic Q, input logic D, input logic CLK); \
  always_latch if (CLK == level) Q = D; \
endmodule

// the enable latch is open while CLK is low
`define CLOCK_GATE(name) \
module name (output logic GCLK, input logic ENA, input logic SE, input logic CLK); \
  logic enable; \
  always_latch if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`FLOP(DFFHQNx1_ASAP7_75t_R, posedge)
`FLOP(DFFHQNx2_ASAP7_75t_R, posedge)
`FLOP(DFFHQNx3_ASAP7_75t_R, posedge)
`FLOP(DFFLQNx1_ASAP7_75t_R, negedge)
`FLOP(DFFLQNx2_ASAP7_75t_R, negedge)
`FLOP(DFFLQNx3_ASAP7_75t_R, negedge)
`FLOP_Q(DFFHQx4_ASAP7_75t_R, posedge)
`FLOP_Q(DFFLQx4_ASAP7_75t_R, negedge)

`SCAN_FLOP(SDFHx1_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFLx1_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx2_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx3_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx4_ASAP7_75t_R, negedge)

`LATCH(DHLx1_ASAP7_75t_R, 1'b1)
`LATCH(DHLx2_ASAP7_75t_R, 1'b1)
`LATCH(DHLx3_ASAP7_75t_R, 1'b1)
`LATCH(DLLx1_ASAP7_75t_R, 1'b0)
`LATCH(DLLx2_ASAP7_75t_R, 1'b0)
`LATCH(DLLx3_ASAP7_75t_R, 1'b0)

`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
