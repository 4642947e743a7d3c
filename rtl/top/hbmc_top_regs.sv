// Top registers

module hbmc_top_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        req,
    input  logic        write,
    input  logic [11:0] addr,
    input  logic [31:0] wdata,
    output logic        ack,
    output logic [31:0] rdata,

    output logic        enable,
    output logic [29:0] region_base,
    output logic [4:0]  chan_fold,
    output logic [1:0]  retry_limit,
    output logic [15:0] drain_cycles,

    input  logic [7:0]  chan_open,
    input  logic [7:0]  draining
);

    localparam logic [11:0] ADDR_CTRL         = 12'h000;
    localparam logic [11:0] ADDR_REGION_BASE  = 12'h001;
    localparam logic [11:0] ADDR_CHAN_FOLD    = 12'h002;
    localparam logic [11:0] ADDR_RETRY_LIMIT  = 12'h003;
    localparam logic [11:0] ADDR_DRAIN_CYCLES = 12'h004;
    localparam logic [11:0] ADDR_STATUS       = 12'h005;

    logic        access;
    logic        access_write;
    logic [11:0] access_addr;
    // Bits 31 and 30 of a write fall outside every register.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] access_wdata;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [31:0] access_rdata;
    logic        write_ctrl;
    logic        write_region_base;
    logic        write_chan_fold;
    logic        write_retry_limit;
    logic        write_drain_cycles;
    logic        clk_ctrl;
    logic        clk_region_base;
    logic        clk_chan_fold;
    logic        clk_retry_limit;
    logic        clk_drain_cycles;

    hbmc_reg_handshake u_handshake (
        .clk          (clk),
        .rst_n        (rst_n),
        .req          (req),
        .write        (write),
        .addr         (addr),
        .wdata        (wdata),
        .ack          (ack),
        .rdata        (rdata),
        .access       (access),
        .access_write (access_write),
        .access_addr  (access_addr),
        .access_wdata (access_wdata),
        .access_rdata (access_rdata)
    );

    // Decode writes
    assign write_ctrl         = access & access_write & (access_addr == ADDR_CTRL);
    assign write_region_base  = access & access_write & (access_addr == ADDR_REGION_BASE);
    assign write_chan_fold    = access & access_write & (access_addr == ADDR_CHAN_FOLD);
    assign write_retry_limit  = access & access_write & (access_addr == ADDR_RETRY_LIMIT);
    assign write_drain_cycles = access & access_write & (access_addr == ADDR_DRAIN_CYCLES);

    // Gate one clock per register
    // Each gate also opens in reset, because the flops behind it reset
    // synchronously.
    hbmc_clock_gate u_gate_ctrl (
        .clk         (clk),
        .enable      (write_ctrl | ~rst_n),
        .test_enable (scan_en),
        .gclk        (clk_ctrl)
    );

    hbmc_clock_gate u_gate_region_base (
        .clk         (clk),
        .enable      (write_region_base | ~rst_n),
        .test_enable (scan_en),
        .gclk        (clk_region_base)
    );

    hbmc_clock_gate u_gate_chan_fold (
        .clk         (clk),
        .enable      (write_chan_fold | ~rst_n),
        .test_enable (scan_en),
        .gclk        (clk_chan_fold)
    );

    hbmc_clock_gate u_gate_retry_limit (
        .clk         (clk),
        .enable      (write_retry_limit | ~rst_n),
        .test_enable (scan_en),
        .gclk        (clk_retry_limit)
    );

    hbmc_clock_gate u_gate_drain_cycles (
        .clk         (clk),
        .enable      (write_drain_cycles | ~rst_n),
        .test_enable (scan_en),
        .gclk        (clk_drain_cycles)
    );

    // CTRL
    always_ff @(posedge clk_ctrl) begin
        if (!rst_n) begin
            enable <= 1'b0;
        end else begin
            enable <= access_wdata[0];
        end
    end

    // REGION_BASE
    always_ff @(posedge clk_region_base) begin
        if (!rst_n) begin
            region_base <= '0;
        end else begin
            region_base <= access_wdata[29:0];
        end
    end

    // CHAN_FOLD
    always_ff @(posedge clk_chan_fold) begin
        if (!rst_n) begin
            chan_fold <= '0;
        end else begin
            chan_fold <= access_wdata[4:0];
        end
    end

    // RETRY_LIMIT
    always_ff @(posedge clk_retry_limit) begin
        if (!rst_n) begin
            retry_limit <= 2'd2;
        end else begin
            retry_limit <= access_wdata[1:0];
        end
    end

    // DRAIN_CYCLES
    always_ff @(posedge clk_drain_cycles) begin
        if (!rst_n) begin
            drain_cycles <= 16'd64;
        end else begin
            drain_cycles <= access_wdata[15:0];
        end
    end

    // Select read data
    always_comb begin
        access_rdata = '0;
        case (access_addr)
            ADDR_CTRL: begin
                access_rdata[0] = enable;
            end
            ADDR_REGION_BASE: begin
                access_rdata[29:0] = region_base;
            end
            ADDR_CHAN_FOLD: begin
                access_rdata[4:0] = chan_fold;
            end
            ADDR_RETRY_LIMIT: begin
                access_rdata[1:0] = retry_limit;
            end
            ADDR_DRAIN_CYCLES: begin
                access_rdata[15:0] = drain_cycles;
            end
            ADDR_STATUS: begin
                access_rdata[7:0]  = chan_open;
                access_rdata[15:8] = draining;
            end
            default: begin
                access_rdata = '0;
            end
        endcase
    end

endmodule
