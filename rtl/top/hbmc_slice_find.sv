// Registered find-first over 64 slots

module hbmc_slice_find (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [63:0] candidates,
    output logic        found_valid,
    output logic [5:0]  found_index
);

    logic [7:0] group_any;
    logic [2:0] group;
    logic [7:0] group_bits;
    logic [2:0] member;

    function automatic logic [2:0] first_of_eight(input logic [7:0] bits);
        first_of_eight = 3'd0;
        for (int i = 7; i >= 0; i--) begin
            if (bits[i]) begin
                first_of_eight = 3'(i);
            end
        end
    endfunction

    // Pick the group, then the slot inside it
    for (genvar g = 0; g < 8; g++) begin : g_group
        assign group_any[g] = |candidates[8*g +: 8];
    end

    assign group      = first_of_eight(group_any);
    assign group_bits = candidates[8*group +: 8];
    assign member     = first_of_eight(group_bits);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            found_valid <= 1'b0;
            found_index <= 6'd0;
        end else begin
            found_valid <= |group_any;
            found_index <= {group, member};
        end
    end

endmodule
