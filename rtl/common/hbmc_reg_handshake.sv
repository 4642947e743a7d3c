// Register access handshake

module hbmc_reg_handshake (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        req,
    input  logic        write,
    input  logic [11:0] addr,
    input  logic [31:0] wdata,
    output logic        ack,
    output logic [31:0] rdata,

    output logic        access,
    output logic        access_write,
    output logic [11:0] access_addr,
    output logic [31:0] access_wdata,
    input  logic [31:0] access_rdata
);

    logic req_sync;
    logic ack_q;

    hbmc_sync #(.WIDTH(1)) u_req_sync (.clk(clk), .d(req), .q(req_sync));

    // Start one access per request
    // The access fields come straight from the ring node's registers, which
    // hold still from before req rises until after ack falls.
    assign access       = req_sync & ~ack_q & rst_n;
    assign access_write = write;
    assign access_addr  = addr;
    assign access_wdata = wdata;

    // Acknowledge
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ack_q <= 1'b0;
        end else if (access) begin
            ack_q <= 1'b1;
        end else if (!req_sync) begin
            ack_q <= 1'b0;
        end
    end

    // Capture read data
    always_ff @(posedge clk) begin
        if (access) begin
            rdata <= access_rdata;
        end
    end

    assign ack = ack_q & rst_n;

endmodule
