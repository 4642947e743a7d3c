// Partition registers

module hbmc_chan_regs (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        req,
    input  logic        write,
    input  logic [11:0] addr,
    input  logic [31:0] wdata,
    output logic        ack,
    output logic [31:0] rdata,

    output logic        enable,
    output logic        refresh_en,
    output logic [5:0]  t_rcd,
    output logic [5:0]  t_rp,
    output logic [5:0]  t_ras,
    output logic [5:0]  t_rtp,
    output logic [5:0]  t_wr,
    output logic [5:0]  t_rrd_s,
    output logic [5:0]  t_rrd_l,
    output logic [5:0]  t_faw,
    output logic [5:0]  t_ccd_s,
    output logic [5:0]  t_ccd_l,
    output logic [5:0]  t_wtr_s,
    output logic [5:0]  t_wtr_l,
    output logic [5:0]  t_rtw,
    output logic [7:0]  t_rfc,
    output logic [15:0] recovery,
    output logic [11:0] t_refi,
    output logic [7:0]  age_limit,

    input  logic [5:0]  occupancy0,
    input  logic [5:0]  occupancy1,
    input  logic        recovering
);

    localparam logic [11:0] ADDR_CTRL    = 12'h000;
    localparam logic [11:0] ADDR_TIMING0 = 12'h001;
    localparam logic [11:0] ADDR_TIMING1 = 12'h002;
    localparam logic [11:0] ADDR_TIMING2 = 12'h003;
    localparam logic [11:0] ADDR_TIMING3 = 12'h004;
    localparam logic [11:0] ADDR_REFRESH = 12'h005;
    localparam logic [11:0] ADDR_STATUS  = 12'h006;

    logic        access;
    logic        access_write;
    logic [11:0] access_addr;
    logic [31:0] access_wdata;
    logic [31:0] access_rdata;
    logic        write_ctrl;
    logic        write_timing0;
    logic        write_timing1;
    logic        write_timing2;
    logic        write_timing3;
    logic        write_refresh;
    logic        ctrl_load;
    logic        timing0_load;
    logic        timing1_load;
    logic        timing2_load;
    logic        timing3_load;
    logic        refresh_load;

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
    assign write_ctrl    = access & access_write & (access_addr == ADDR_CTRL);
    assign write_timing0 = access & access_write & (access_addr == ADDR_TIMING0);
    assign write_timing1 = access & access_write & (access_addr == ADDR_TIMING1);
    assign write_timing2 = access & access_write & (access_addr == ADDR_TIMING2);
    assign write_timing3 = access & access_write & (access_addr == ADDR_TIMING3);
    assign write_refresh = access & access_write & (access_addr == ADDR_REFRESH);

    // Load enables
    // Each enable also holds in reset, so that synthesis places the
    // synchronous reset behind the same clock gate as the write.
    assign ctrl_load    = write_ctrl | ~rst_n;
    assign timing0_load = write_timing0 | ~rst_n;
    assign timing1_load = write_timing1 | ~rst_n;
    assign timing2_load = write_timing2 | ~rst_n;
    assign timing3_load = write_timing3 | ~rst_n;
    assign refresh_load = write_refresh | ~rst_n;

    // CTRL
    always_ff @(posedge clk) begin
        if (ctrl_load) begin
            if (!rst_n) begin
                enable     <= 1'b0;
                refresh_en <= 1'b1;
            end else begin
                enable     <= access_wdata[0];
                refresh_en <= access_wdata[1];
            end
        end
    end

    // TIMING0
    always_ff @(posedge clk) begin
        if (timing0_load) begin
            if (!rst_n) begin
                t_rcd <= 6'd12;
                t_rp  <= 6'd12;
                t_ras <= 6'd27;
                t_rtp <= 6'd4;
            end else begin
                t_rcd <= access_wdata[5:0];
                t_rp  <= access_wdata[13:8];
                t_ras <= access_wdata[21:16];
                t_rtp <= access_wdata[29:24];
            end
        end
    end

    // TIMING1
    always_ff @(posedge clk) begin
        if (timing1_load) begin
            if (!rst_n) begin
                t_wr    <= 6'd16;
                t_rrd_s <= 6'd2;
                t_rrd_l <= 6'd3;
                t_faw   <= 6'd13;
            end else begin
                t_wr    <= access_wdata[5:0];
                t_rrd_s <= access_wdata[13:8];
                t_rrd_l <= access_wdata[21:16];
                t_faw   <= access_wdata[29:24];
            end
        end
    end

    // TIMING2
    always_ff @(posedge clk) begin
        if (timing2_load) begin
            if (!rst_n) begin
                t_ccd_s <= 6'd1;
                t_ccd_l <= 6'd2;
                t_wtr_s <= 6'd6;
                t_wtr_l <= 6'd8;
            end else begin
                t_ccd_s <= access_wdata[5:0];
                t_ccd_l <= access_wdata[13:8];
                t_wtr_s <= access_wdata[21:16];
                t_wtr_l <= access_wdata[29:24];
            end
        end
    end

    // TIMING3
    always_ff @(posedge clk) begin
        if (timing3_load) begin
            if (!rst_n) begin
                t_rtw    <= 6'd4;
                t_rfc    <= 8'd128;
                recovery <= 16'd400;
            end else begin
                t_rtw    <= access_wdata[5:0];
                t_rfc    <= access_wdata[15:8];
                recovery <= access_wdata[31:16];
            end
        end
    end

    // REFRESH
    always_ff @(posedge clk) begin
        if (refresh_load) begin
            if (!rst_n) begin
                t_refi    <= 12'd97;
                age_limit <= 8'd64;
            end else begin
                t_refi    <= access_wdata[11:0];
                age_limit <= access_wdata[23:16];
            end
        end
    end

    // Select read data
    always_comb begin
        access_rdata = '0;
        case (access_addr)
            ADDR_CTRL: begin
                access_rdata[0] = enable;
                access_rdata[1] = refresh_en;
            end
            ADDR_TIMING0: begin
                access_rdata[5:0]   = t_rcd;
                access_rdata[13:8]  = t_rp;
                access_rdata[21:16] = t_ras;
                access_rdata[29:24] = t_rtp;
            end
            ADDR_TIMING1: begin
                access_rdata[5:0]   = t_wr;
                access_rdata[13:8]  = t_rrd_s;
                access_rdata[21:16] = t_rrd_l;
                access_rdata[29:24] = t_faw;
            end
            ADDR_TIMING2: begin
                access_rdata[5:0]   = t_ccd_s;
                access_rdata[13:8]  = t_ccd_l;
                access_rdata[21:16] = t_wtr_s;
                access_rdata[29:24] = t_wtr_l;
            end
            ADDR_TIMING3: begin
                access_rdata[5:0]   = t_rtw;
                access_rdata[15:8]  = t_rfc;
                access_rdata[31:16] = recovery;
            end
            ADDR_REFRESH: begin
                access_rdata[11:0]  = t_refi;
                access_rdata[23:16] = age_limit;
            end
            ADDR_STATUS: begin
                access_rdata[5:0]  = occupancy0;
                access_rdata[13:8] = occupancy1;
                access_rdata[16]   = recovering;
            end
            default: begin
                access_rdata = '0;
            end
        endcase
    end

endmodule
