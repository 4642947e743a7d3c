// Top registers

module hbmc_top_regs (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        req,
    input  logic        write,
    input  logic [11:0] addr,
    input  logic [31:0] wdata,
    output logic        ack,
    output logic [31:0] rdata,

    output logic        enable,
    output logic        enable_next,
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
    logic        ctrl_load;
    logic        region_base_load;
    logic        chan_fold_load;
    logic        retry_limit_load;
    logic        drain_cycles_load;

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

    // Load enables
    // Each enable also holds in reset, so that synthesis places the
    // synchronous reset behind the same clock gate as the write.
    assign ctrl_load         = write_ctrl | ~rst_n;
    assign region_base_load  = write_region_base | ~rst_n;
    assign chan_fold_load    = write_chan_fold | ~rst_n;
    assign retry_limit_load  = write_retry_limit | ~rst_n;
    assign drain_cycles_load = write_drain_cycles | ~rst_n;

    // CTRL
    always_ff @(posedge clk) begin
        if (ctrl_load) begin
            if (!rst_n) begin
                enable <= 1'b0;
            end else begin
                enable <= access_wdata[0];
            end
        end
    end

    // Next ENABLE for the port stages
    assign enable_next = ctrl_load ? (rst_n & access_wdata[0]) : enable;

    // REGION_BASE
    always_ff @(posedge clk) begin
        if (region_base_load) begin
            if (!rst_n) begin
                region_base <= '0;
            end else begin
                region_base <= access_wdata[29:0];
            end
        end
    end

    // CHAN_FOLD
    always_ff @(posedge clk) begin
        if (chan_fold_load) begin
            if (!rst_n) begin
                chan_fold <= '0;
            end else begin
                chan_fold <= access_wdata[4:0];
            end
        end
    end

    // RETRY_LIMIT
    always_ff @(posedge clk) begin
        if (retry_limit_load) begin
            if (!rst_n) begin
                retry_limit <= 2'd2;
            end else begin
                retry_limit <= access_wdata[1:0];
            end
        end
    end

    // DRAIN_CYCLES
    always_ff @(posedge clk) begin
        if (drain_cycles_load) begin
            if (!rst_n) begin
                drain_cycles <= 16'd64;
            end else begin
                drain_cycles <= access_wdata[15:0];
            end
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
                // a channel is open with ENABLE set and its slice's chan_open
                access_rdata[7:0]  = chan_open & {8{enable}};
                access_rdata[15:8] = draining;
            end
            default: begin
                access_rdata = '0;
            end
        endcase
    end

endmodule
