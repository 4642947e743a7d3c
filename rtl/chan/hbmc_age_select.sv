// Oldest eligible entry

module hbmc_age_select #(
    parameter int DEPTH = 32
) (
    input  logic [DEPTH-1:0]            eligible,
    input  logic [DEPTH-1:0][DEPTH-1:0] ahead,     // ahead[i][j]: entry j arrived before entry i
    output logic [DEPTH-1:0]            winner
);

    // Win when no eligible entry is older
    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            winner[i] = eligible[i] & ~|(eligible & ahead[i]);
        end
    end

endmodule
