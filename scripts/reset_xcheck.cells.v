// ASAP7 sequential cells for zero-delay simulation

// The kit's models update flop outputs in the active region, so a flop on a
// clock that passes an ICG or a buffer can capture data launched at the same
// edge. These models update through nonblocking assignments instead and keep
// the kit's X behaviour: a clock edge to or from X, or an X on an
// asynchronous pin, leaves a stored bit only if it would not change.

`timescale 1ns/10ps

// Edge-triggered flops
`define HBMC_FLOP(name, out, data, rise, fall, invert) \
module name (out, data, CLK); \
    output reg out; \
    input data, CLK; \
    reg clock_last; \
    always @(CLK) begin \
        if (clock_last === rise && CLK === fall) \
            out <= invert data; \
        else if (clock_last !== CLK && clock_last !== fall && CLK !== rise) \
            out <= (out === (invert data)) ? out : 1'bx; \
        clock_last = CLK; \
    end \
endmodule

`define HBMC_SCAN_FLOP(name, rise, fall) \
module name (QN, D, SE, SI, CLK); \
    output reg QN; \
    input D, SE, SI, CLK; \
    reg clock_last; \
    wire data = SE ? SI : D; \
    always @(CLK) begin \
        if (clock_last === rise && CLK === fall) \
            QN <= ~data; \
        else if (clock_last !== CLK && clock_last !== fall && CLK !== rise) \
            QN <= (QN === ~data) ? QN : 1'bx; \
        clock_last = CLK; \
    end \
endmodule

// Latches, open while CLK equals the given level
`define HBMC_LATCH(name, open) \
module name (Q, D, CLK); \
    output reg Q; \
    input D, CLK; \
    always @(CLK or D) begin \
        if (CLK === open) \
            Q <= D; \
        else if (CLK !== ~open) \
            Q <= (Q === D) ? Q : 1'bx; \
    end \
endmodule

// Clock gates; the enable latch is open while CLK is low
`define HBMC_CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
    output GCLK; \
    input ENA, SE, CLK; \
    reg enable_latched; \
    always @(CLK or ENA or SE) begin \
        if (CLK === 1'b0) \
            enable_latched = ENA | SE; \
        else if (CLK !== 1'b1) \
            enable_latched = (enable_latched === (ENA | SE)) ? enable_latched : 1'bx; \
    end \
    assign GCLK = CLK & enable_latched; \
endmodule

`HBMC_FLOP(DFFHQNx1_ASAP7_75t_R, QN, D, 1'b0, 1'b1, ~)
`HBMC_FLOP(DFFHQNx2_ASAP7_75t_R, QN, D, 1'b0, 1'b1, ~)
`HBMC_FLOP(DFFHQNx3_ASAP7_75t_R, QN, D, 1'b0, 1'b1, ~)
`HBMC_FLOP(DFFHQx4_ASAP7_75t_R, Q, D, 1'b0, 1'b1, )
`HBMC_FLOP(DFFLQNx1_ASAP7_75t_R, QN, D, 1'b1, 1'b0, ~)
`HBMC_FLOP(DFFLQNx2_ASAP7_75t_R, QN, D, 1'b1, 1'b0, ~)
`HBMC_FLOP(DFFLQNx3_ASAP7_75t_R, QN, D, 1'b1, 1'b0, ~)
`HBMC_FLOP(DFFLQx4_ASAP7_75t_R, Q, D, 1'b1, 1'b0, )

`HBMC_SCAN_FLOP(SDFHx1_ASAP7_75t_R, 1'b0, 1'b1)
`HBMC_SCAN_FLOP(SDFHx2_ASAP7_75t_R, 1'b0, 1'b1)
`HBMC_SCAN_FLOP(SDFHx3_ASAP7_75t_R, 1'b0, 1'b1)
`HBMC_SCAN_FLOP(SDFHx4_ASAP7_75t_R, 1'b0, 1'b1)
`HBMC_SCAN_FLOP(SDFLx1_ASAP7_75t_R, 1'b1, 1'b0)
`HBMC_SCAN_FLOP(SDFLx2_ASAP7_75t_R, 1'b1, 1'b0)
`HBMC_SCAN_FLOP(SDFLx3_ASAP7_75t_R, 1'b1, 1'b0)
`HBMC_SCAN_FLOP(SDFLx4_ASAP7_75t_R, 1'b1, 1'b0)

`HBMC_LATCH(DHLx1_ASAP7_75t_R, 1'b1)
`HBMC_LATCH(DHLx2_ASAP7_75t_R, 1'b1)
`HBMC_LATCH(DHLx3_ASAP7_75t_R, 1'b1)
`HBMC_LATCH(DLLx1_ASAP7_75t_R, 1'b0)
`HBMC_LATCH(DLLx2_ASAP7_75t_R, 1'b0)
`HBMC_LATCH(DLLx3_ASAP7_75t_R, 1'b0)

`HBMC_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`HBMC_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`HBMC_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`HBMC_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`HBMC_CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`HBMC_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`HBMC_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`HBMC_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`HBMC_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`HBMC_CLOCK_GATE(ICGx8DC_ASAP7_75t_R)

// Asynchronous set and reset flop; SETN wins when both are low, as in the
// kit's model
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
    output reg QN;
    input D, RESETN, SETN, CLK;
    reg clock_last;
    always @(CLK or RESETN or SETN) begin
        if (SETN === 1'b0)
            QN <= 1'b0;
        else if (SETN !== 1'b1)
            QN <= (QN === 1'b0) ? QN : 1'bx;
        else if (RESETN === 1'b0)
            QN <= 1'b1;
        else if (RESETN !== 1'b1)
            QN <= (QN === 1'b1) ? QN : 1'bx;
        else if (clock_last === 1'b0 && CLK === 1'b1)
            QN <= ~D;
        else if (clock_last !== CLK && clock_last !== 1'b1 && CLK !== 1'b0)
            QN <= (QN === ~D) ? QN : 1'bx;
        clock_last = CLK;
    end
endmodule
