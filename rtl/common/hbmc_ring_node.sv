// Register ring node

module hbmc_ring_node (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        in_valid,
    input  logic        in_write,
    input  logic        in_ack,
    input  logic [15:0] in_addr,
    input  logic [31:0] in_data,

    output logic        out_valid,
    output logic        out_write,
    output logic        out_ack,
    output logic [15:0] out_addr,
    output logic [31:0] out_data,

    output logic        reg_req,
    output logic        reg_write,
    output logic [11:0] reg_addr,
    output logic [31:0] reg_wdata,
    input  logic        reg_ack,
    input  logic [31:0] reg_rdata
);

    typedef enum logic [1:0] {
        IDLE,
        ARM,
        REQUEST
    } node_state_t;

    node_state_t state;
    logic        ack_sync;
    logic [3:0]  in_hop;
    logic        take;
    logic        finish;
    logic        out_valid_q;

    hbmc_sync #(.WIDTH(1)) u_ack_sync (.clk(clk), .d(reg_ack), .q(ack_sync));

    // Decode the incoming packet
    assign in_hop = in_addr[15:12];
    assign take   = in_valid & ~in_ack & (in_hop == 4'd0) & (state == IDLE);

    // Send the finished access only in a cycle with no packet to pass on.
    assign finish = (state == REQUEST) & ack_sync & ~in_valid;

    // Access state
    // A new access waits in ARM until the previous acknowledge has fallen, so
    // that after an rclk reset a stale acknowledge is never taken for a new one.
    // A register clock slower than about twice the rclk period could still
    // raise the acknowledge of a cut access after ARM, but fclk and pclk are
    // both faster than rclk.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state   <= IDLE;
            reg_req <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (take) begin
                        state <= ARM;
                    end
                end
                ARM: begin
                    if (!ack_sync) begin
                        state   <= REQUEST;
                        reg_req <= 1'b1;
                    end
                end
                REQUEST: begin
                    if (finish) begin
                        state   <= IDLE;
                        reg_req <= 1'b0;
                    end
                end
                default: begin
                    state   <= IDLE;
                    reg_req <= 1'b0;
                end
            endcase
        end
    end

    // Hold the access fields
    always_ff @(posedge clk) begin
        if (take) begin
            reg_write <= in_write;
            reg_addr  <= in_addr[11:0];
            reg_wdata <= in_data;
        end
    end

    // Output stage
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid_q <= 1'b0;
        end else begin
            out_valid_q <= (in_valid & ~take) | finish;
        end
    end

    always_ff @(posedge clk) begin
        if (finish) begin
            out_write <= reg_write;
            out_ack   <= 1'b1;
            out_addr  <= {4'd0, reg_addr};
            out_data  <= reg_write ? reg_wdata : reg_rdata;
        end else if (in_ack || in_hop == 4'd0) begin
            out_write <= in_write;
            out_ack   <= in_ack;
            out_addr  <= in_addr;
            out_data  <= in_data;
        end else begin
            out_write <= in_write;
            out_ack   <= 1'b0;
            out_addr  <= {in_hop - 4'd1, in_addr[11:0]};
            out_data  <= in_data;
        end
    end

    assign out_valid = out_valid_q & rst_n;

endmodule
