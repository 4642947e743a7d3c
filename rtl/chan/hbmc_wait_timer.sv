// Command spacing timer

module hbmc_wait_timer #(
    parameter int WIDTH  = 6,
    parameter bit EXTEND = 1'b1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             start,
    input  logic [WIDTH-1:0] value,
    output logic             ready
);

    logic [WIDTH-1:0] count;
    logic [WIDTH-1:0] count_down;
    logic [WIDTH-1:0] count_next;

    // Count down to zero
    assign count_down = (count == '0) ? '0 : count - 1'b1;

    // Keep the later deadline when a shorter rule starts over a longer one
    if (EXTEND) begin : g_extend
        logic [WIDTH-1:0] load;

        assign load       = start ? value : '0;
        assign count_next = (load > count_down) ? load : count_down;
    end else begin : g_load
        assign count_next = start ? value : count_down;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= '0;
        end else begin
            count <= count_next;
        end
    end

    // Ready is sampled into the queue at the next edge and used by the pick
    // one cycle later, so it answers for a command two edges from now. The
    // start term covers the command that sits in the output registers.
    assign ready = (count[WIDTH-1:2] == '0) & ~(start & (value > WIDTH'(2)));

endmodule
