// Bank-to-slot crossbar with the read-out row select in the same bit slices.
module leman_crossbar (
    input              clk,
    input              reset,
    input      [47:0]  stage_slot_bank,
    input      [31:0]  stage_rdout_bank,
    input      [511:0] bank_read_data,
    output reg [383:0] slot_data,       // a low, a high, b low, b high, c low, c high
    output reg [255:0] rdout_data       // read-out lanes 0 to 3
);

    reg [47:0] slot_select;
    reg [31:0] rdout_select;

    integer slot;
    integer lane;
    integer bank;

    // SELECT REGISTERS
    // The selects are registered at the macro read edge so they are settled before the read data arrives.
    always @(posedge clk) begin
        if (reset) begin
            slot_select  <= 48'd0;
            rdout_select <= 32'd0;
        end else begin
            slot_select  <= stage_slot_bank;
            rdout_select <= stage_rdout_bank;
        end
    end

    // AND-OR SELECT
    always @(*) begin
        slot_data  = 384'd0;
        rdout_data = 256'd0;
        for (bank = 0; bank < 8; bank = bank + 1) begin
            for (slot = 0; slot < 6; slot = slot + 1)
                slot_data[64*slot +: 64] = slot_data[64*slot +: 64] |
                                           ({64{slot_select[8*slot + bank]}} & bank_read_data[64*bank +: 64]);
            for (lane = 0; lane < 4; lane = lane + 1)
                rdout_data[64*lane +: 64] = rdout_data[64*lane +: 64] |
                                            ({64{rdout_select[8*lane + bank]}} & bank_read_data[64*bank +: 64]);
        end
    end

endmodule
