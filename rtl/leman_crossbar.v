// Bank-to-slot crossbar with the read-out row select in the same bit slices.
module leman_crossbar (
    input              clk,
    input              reset,
    input      [47:0]  stage_slot_bank,
    input      [1:0]   stage_active,    // channel halves of the row with an active channel
    input      [31:0]  stage_rdout_bank,
    input      [511:0] bank_read_data,
    output reg [383:0] slot_data,       // a low, a high, b low, b high, c low, c high
    output reg [255:0] rdout_data       // read-out lanes 0 to 3
);

    reg [47:0] slot_select_low;         // 8*slot + bank, channel half 0
    reg [47:0] slot_select_high;        // 8*slot + bank, channel half 1
    reg [31:0] rdout_select;

    integer slot;
    integer lane;
    integer bank;

    // SELECT REGISTERS
    // The selects are registered at the macro read edge so they are settled before the read data arrives.
    // Each channel half has its own slot select, cleared when its channel is masked, so the half of a
    // slot that the collector does not load stays at zero and its select gates and OR tree stay still.
    // The read data path keeps one AND gate per bit and bank.
    always @(posedge clk) begin
        if (reset) begin
            slot_select_low  <= 48'd0;
            slot_select_high <= 48'd0;
            rdout_select     <= 32'd0;
        end else begin
            slot_select_low  <= stage_slot_bank & {48{stage_active[0]}};
            slot_select_high <= stage_slot_bank & {48{stage_active[1]}};
            rdout_select     <= stage_rdout_bank;
        end
    end

    // AND-OR SELECT
    always @(*) begin
        slot_data  = 384'd0;
        rdout_data = 256'd0;
        for (bank = 0; bank < 8; bank = bank + 1) begin
            for (slot = 0; slot < 6; slot = slot + 1) begin
                slot_data[64*slot +: 32]      = slot_data[64*slot +: 32] |
                                                ({32{slot_select_low[8*slot + bank]}} & bank_read_data[64*bank +: 32]);
                slot_data[64*slot + 32 +: 32] = slot_data[64*slot + 32 +: 32] |
                                                ({32{slot_select_high[8*slot + bank]}} & bank_read_data[64*bank + 32 +: 32]);
            end
            for (lane = 0; lane < 4; lane = lane + 1)
                rdout_data[64*lane +: 64] = rdout_data[64*lane +: 64] |
                                            ({64{rdout_select[8*lane + bank]}} & bank_read_data[64*bank +: 64]);
        end
    end

endmodule
