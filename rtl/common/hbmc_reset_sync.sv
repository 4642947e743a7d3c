// Reset synchronizer

module hbmc_reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n
);

    logic stage1;
    logic stage2;

    // Assert at once, release two edges after the pin rises.
    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Take the reset straight from the pin in test mode.
    assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
