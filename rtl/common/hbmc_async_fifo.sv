// Dual-clock FIFO with Gray pointers

module hbmc_async_fifo #(
    parameter int WIDTH      = 32,
    parameter int DEPTH_LOG2 = 4
) (
    input  logic             wclk,
    input  logic             wrst_n,
    input  logic             wen,
    input  logic [WIDTH-1:0] wdata,
    output logic             wfull,
    output logic             wfreed,
    output logic             wreset_n,

    input  logic             rclk,
    input  logic             rrst_n,
    input  logic             ren,
    output logic [WIDTH-1:0] rdata,
    output logic             rempty,
    output logic             rreset_n
);

    localparam int DEPTH = 1 << DEPTH_LOG2;

    logic             wrst_far_n;
    logic             rrst_far_n;
    logic [DEPTH_LOG2:0] wptr_bin;
    logic [DEPTH_LOG2:0] wptr_gray;
    logic [DEPTH_LOG2:0] rptr_bin;
    logic [DEPTH_LOG2:0] rptr_gray;
    logic [DEPTH_LOG2:0] rptr_gray_w;
    logic [DEPTH_LOG2:0] wptr_gray_r;
    logic [DEPTH_LOG2:0] rptr_gray_w_last;
    logic [DEPTH_LOG2:0] wptr_bin_next;
    logic [DEPTH_LOG2:0] rptr_bin_next;
    logic             write_fire;
    logic             read_fire;
    logic [WIDTH-1:0] storage [DEPTH];

    // Clear each side when either side is in reset.
    hbmc_sync #(.WIDTH(1)) u_rrst_to_w (.clk(wclk), .d(rrst_n), .q(rrst_far_n));
    hbmc_sync #(.WIDTH(1)) u_wrst_to_r (.clk(rclk), .d(wrst_n), .q(wrst_far_n));

    assign wreset_n = wrst_n & rrst_far_n;
    assign rreset_n = rrst_n & wrst_far_n;

    // Write side
    assign write_fire    = wen & ~wfull & wreset_n;
    assign wptr_bin_next = wptr_bin + 1'b1;

    always_ff @(posedge wclk) begin
        if (!wreset_n) begin
            wptr_bin  <= '0;
            wptr_gray <= '0;
        end else if (write_fire) begin
            wptr_bin  <= wptr_bin_next;
            wptr_gray <= wptr_bin_next ^ (wptr_bin_next >> 1);
        end
    end

    hbmc_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_rptr_to_w (.clk(wclk), .d(rptr_gray), .q(rptr_gray_w));

    assign wfull = (wptr_gray == {~rptr_gray_w[DEPTH_LOG2:DEPTH_LOG2-1], rptr_gray_w[DEPTH_LOG2-2:0]});

    // Count freed entries on the write side
    always_ff @(posedge wclk) begin
        if (!wreset_n) begin
            rptr_gray_w_last <= '0;
            wfreed           <= 1'b0;
        end else begin
            rptr_gray_w_last <= rptr_gray_w;
            wfreed           <= (rptr_gray_w != rptr_gray_w_last);
        end
    end

    // Storage, one enable per entry
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic             entry_load;
        logic [WIDTH-1:0] entry_data;

        assign entry_load = write_fire && (wptr_bin[DEPTH_LOG2-1:0] == entry);

        always_ff @(posedge wclk) begin
            if (entry_load) begin
                entry_data <= wdata;
            end
        end

        assign storage[entry] = entry_data;
    end

    // Read side
    assign read_fire     = ren & ~rempty & rreset_n;
    assign rptr_bin_next = rptr_bin + 1'b1;

    always_ff @(posedge rclk) begin
        if (!rreset_n) begin
            rptr_bin  <= '0;
            rptr_gray <= '0;
        end else if (read_fire) begin
            rptr_bin  <= rptr_bin_next;
            rptr_gray <= rptr_bin_next ^ (rptr_bin_next >> 1);
        end
    end

    hbmc_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_wptr_to_r (.clk(rclk), .d(wptr_gray), .q(wptr_gray_r));

    assign rempty = (rptr_gray == wptr_gray_r) | ~rreset_n;
    assign rdata  = storage[rptr_bin[DEPTH_LOG2-1:0]];

endmodule
