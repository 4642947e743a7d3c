// Release output buffer

module hbmc_release_buffer (
    input  logic        clk,
    input  logic        rst_n,

    // Release read from the SRAM
    input  logic        in_valid,
    output logic        in_take,
    input  logic [5:0]  in_slot,
    input  logic [2:0]  in_port,
    input  logic [31:0] in_host,
    input  logic        in_write,
    input  logic [1:0]  in_mask,
    input  logic [1:0]  in_status,

    // Release port
    output logic        rel_valid,
    input  logic        rel_ready,
    output logic [5:0]  rel_slot,
    output logic [2:0]  rel_port,
    output logic [31:0] rel_host,
    output logic        rel_write,
    output logic [1:0]  rel_mask,
    output logic [1:0]  rel_status,

    // Slots held here and the slot of the last transfer
    output logic        out_valid,
    output logic        skid_valid,
    output logic [5:0]  skid_slot,
    output logic        done_valid,
    output logic [5:0]  done_slot
);

    logic [45:0] in_entry;
    logic [45:0] out_entry;
    logic [45:0] skid_entry;
    logic        out_free;
    logic        out_load;

    // rel_ready only steers the flops below. The input side takes an entry
    // whenever the skid register is empty, which is known from a register,
    // so the SRAM read never waits for the port.
    assign in_entry = {in_slot, in_port, in_host, in_write, in_mask, in_status};
    assign in_take  = in_valid & ~skid_valid;
    assign out_free = ~out_valid | rel_ready;
    assign out_load = out_free & (skid_valid | in_take);

    // Valid bits
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
            done_valid <= 1'b0;
        end else begin
            out_valid  <= ~out_free | skid_valid | in_take;
            skid_valid <= ~out_free & (skid_valid | in_take);
            done_valid <= out_valid & rel_ready;
        end
    end

    // Skid register
    // It loads every entry taken in, and holds one only while the output
    // register is full.
    always_ff @(posedge clk) begin
        if (in_take) begin
            skid_entry <= in_entry;
        end
    end

    // Output register, older entry first
    always_ff @(posedge clk) begin
        if (out_load) begin
            out_entry <= skid_valid ? skid_entry : in_entry;
        end
    end

    // Slot of the last transfer
    always_ff @(posedge clk) begin
        done_slot <= rel_slot;
    end

    assign {rel_slot, rel_port, rel_host, rel_write, rel_mask, rel_status} = out_entry;
    assign skid_slot = skid_entry[45:40];
    assign rel_valid = out_valid & rst_n;

endmodule
