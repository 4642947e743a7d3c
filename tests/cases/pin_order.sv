// Ports of the pin order cases

module hbmc (
    input  logic fclk,
    input  logic pclk0,
    input  logic pclk1,
    input  logic pclk2,
    input  logic pclk3,
    input  logic pclk4,
    input  logic pclk5,
    input  logic pclk6,
    input  logic pclk7,
    input  logic req0_valid,
    output logic req0_ready,
    output logic rel1_valid,
    output logic rel2_valid
);
endmodule
