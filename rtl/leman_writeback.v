// Writeback merge registers beside the banks, fed by results and by free-port fill rows.
module leman_writeback #(
    parameter LANES = 1
) (
    input                     clk,
    input                     reset,
    input                     test_enable,

    // SLOT FROM THE LANE INPUT STAGE
    input                     slot_valid,
    input      [2:0]          slot_pair,
    input                     slot_k,
    input      [LANES-1:0]    slot_active,
    input      [5:0]          slot_dst,
    input      [7:0]          slot_tag,
    input                     slot_last,
    input                     slot_clear,

    // LANE RESULTS
    input      [64*LANES-1:0] lane_result,
    input      [4*LANES-1:0]  lane_flags,

    // FILL ROWS
    input      [7:0]          fill_write,
    input      [511:0]        fill_word,
    input      [55:0]         fill_row,
    output     [7:0]          write_busy_next,

    // BANK WRITE PORTS
    output reg [7:0]          bank_write_enable,
    output     [55:0]         bank_write_row,
    output     [511:0]        bank_write_data,
    output     [511:0]        bank_write_mask,

    // SCOREBOARD CLEAR
    output                    clear_valid,
    output     [5:0]          clear_pair,
    output                    clear_quad,

    // COMPLETION
    output reg                event_valid,
    output reg [7:0]          event_tag,
    output reg [3:0]          event_flags,

    output                    busy
);

    // Stages of the lane from its input register to its output register.
    localparam LANE_DEPTH = 5;
    localparam PAYLOAD    = 20 + LANES;
    localparam STAGES     = LANE_DEPTH - 1;

    // SLOT PIPELINE
    // It runs beside the lane so the merge enables can be registered a stage before the results arrive.
    wire [PAYLOAD-1:0]          slot_payload = {slot_tag, slot_clear, slot_last, slot_dst, slot_active, slot_k, slot_pair};
    wire [STAGES:0]             stage_valid;
    wire [PAYLOAD*(STAGES+1)-1:0] stage_payload;

    // A masked slot that neither clears nor completes is dropped here, so the payload registers and
    // their clock branches stay idle through it.
    assign stage_valid[0]             = slot_valid & ((|slot_active) | slot_last | slot_clear);
    assign stage_payload[PAYLOAD-1:0] = slot_payload;

    genvar i;
    generate
        for (i = 1; i <= STAGES; i = i + 1) begin : gen_stage
            wire               gated_clk;
            reg                valid;
            reg  [PAYLOAD-1:0] payload;

            leman_clock_gate u_gate (
                .clk         (clk),
                .enable      (stage_valid[i-1]),
                .test_enable (test_enable),
                .gated_clk   (gated_clk)
            );

            always @(posedge clk) begin
                if (reset)
                    valid <= 1'b0;
                else
                    valid <= stage_valid[i-1];
            end

            always @(posedge gated_clk) begin
                payload <= stage_payload[PAYLOAD*(i-1) +: PAYLOAD];
            end

            assign stage_valid[i]                     = valid;
            assign stage_payload[PAYLOAD*i +: PAYLOAD] = payload;
        end
    endgenerate

    // WRITE TARGETS
    wire [PAYLOAD-1:0] ahead         = stage_payload[PAYLOAD*STAGES +: PAYLOAD];
    wire               ahead_valid   = stage_valid[STAGES];
    wire [2:0]         ahead_pair    = ahead[2:0];
    wire               ahead_k       = ahead[3];
    wire [LANES-1:0]   ahead_active  = ahead[4 +: LANES];
    wire [5:0]         ahead_dst     = ahead[4 + LANES +: 6];
    wire               ahead_last    = ahead[10 + LANES];
    wire               ahead_clear   = ahead[11 + LANES];
    wire [7:0]         ahead_tag     = ahead[12 + LANES +: 8];

    wire [1:0]         ahead_half;
    wire               ahead_write   = ahead_valid & (|ahead_half);

    generate
        if (LANES == 1) begin : gen_half_one_lane
            assign ahead_half = ahead_k ? {ahead_active[0], 1'b0} : {1'b0, ahead_active[0]};
        end else begin : gen_half_two_lanes
            assign ahead_half = ahead_active[1:0];
        end
    endgenerate

    wire [7:0]         ahead_base    = 8'd1 << {ahead_dst[1:0], 1'b0};
    wire [7:0]         ahead_by_one  = ahead_pair[0] ? {ahead_base[6:0], ahead_base[7]} : ahead_base;
    wire [7:0]         ahead_by_two  = ahead_pair[1] ? {ahead_by_one[5:0], ahead_by_one[7:6]} : ahead_by_one;
    wire [7:0]         ahead_low     = ahead_pair[2] ? {ahead_by_two[3:0], ahead_by_two[7:4]} : ahead_by_two;
    wire [7:0]         ahead_high    = {ahead_low[6:0], ahead_low[7]};
    wire [7:0]         next_low      = {8{ahead_write}} & ahead_low;
    wire [7:0]         next_high     = {8{ahead_write}} & ahead_high;

    assign write_busy_next = next_low | next_high;

    // RESULT STAGE
    reg        result_valid;
    reg  [7:0] write_low;
    reg  [1:0] write_half;
    reg  [6:0] write_row;
    reg        result_last;
    reg        result_clear;
    reg  [5:0] result_dst;
    reg        result_quad;
    reg  [7:0] result_tag;
    reg  [3:0] accumulated_flags;

    wire       result_gated_clk;

    always @(posedge clk) begin
        if (reset) begin
            result_valid <= 1'b0;
            write_low    <= 8'd0;
        end else begin
            result_valid <= ahead_valid;
            write_low    <= next_low;
        end
    end

    // The high half of a result goes to the bank after the low half's, so its one-hot bank select is
    // the low select rotated by one bank. It is wiring, not a register of its own.
    wire [7:0] write_high = {write_low[6:0], write_low[7]};

    leman_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (ahead_valid),
        .test_enable (test_enable),
        .gated_clk   (result_gated_clk)
    );

    always @(posedge result_gated_clk) begin
        write_half   <= ahead_half;
        write_row    <= {ahead_pair, ahead_dst[5:2]};
        result_last  <= ahead_last;
        result_clear <= ahead_clear;
        result_dst   <= ahead_dst;
        result_quad  <= ahead_pair[2];
        result_tag   <= ahead_tag;
    end

    // RESULT WORDS
    wire [63:0] low_data;
    wire [63:0] high_data;
    wire [3:0]  slot_flags;

    generate
        if (LANES == 1) begin : gen_one_lane
            assign low_data   = {lane_result[31:0],  lane_result[31:0]};
            assign high_data  = {lane_result[63:32], lane_result[63:32]};
            assign slot_flags = lane_flags[3:0];
        end else begin : gen_two_lanes
            assign low_data   = {lane_result[95:64],  lane_result[31:0]};
            assign high_data  = {lane_result[127:96], lane_result[63:32]};
            assign slot_flags = lane_flags[3:0] | lane_flags[7:4];
        end
    endgenerate

    // MERGE REGISTERS
    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : gen_merge
            // Each channel half takes a result word only when its own channel writes, and a fill row
            // only in a fill cycle; otherwise its register inputs are held at zero. The half of a masked
            // channel therefore stays still, and so does a bank without a write. A bank takes a result
            // or a fill row in one cycle, never both, as the fill buffer takes only the write ports
            // that write_busy_next leaves free.
            wire        from_result = write_low[b] | write_high[b];
            wire        from_fill   = fill_write[b];
            wire [1:0]  take_low    = {2{write_low[b]}} & write_half;
            wire [1:0]  take_high   = {2{write_high[b]}} & write_half;
            wire [63:0] next_data   = ({{32{take_low[1]}},  {32{take_low[0]}}}  & low_data) |
                                      ({{32{take_high[1]}}, {32{take_high[0]}}} & high_data) |
                                      ({64{from_fill}} & fill_word[64*b +: 64]);
            wire [1:0]  next_mask   = from_result ? write_half : 2'b11;
            wire [6:0]  next_row    = from_result ? write_row : fill_row[7*b +: 7];
            wire        low_enable  = (from_result & write_half[0]) | from_fill;
            wire        high_enable = (from_result & write_half[1]) | from_fill;
            wire        low_clk;
            wire        high_clk;
            wire        control_clk;
            reg  [31:0] data_low;
            reg  [31:0] data_high;
            reg  [1:0]  mask;
            reg  [6:0]  row;

            leman_clock_gate u_low_gate (
                .clk         (clk),
                .enable      (low_enable),
                .test_enable (test_enable),
                .gated_clk   (low_clk)
            );

            leman_clock_gate u_high_gate (
                .clk         (clk),
                .enable      (high_enable),
                .test_enable (test_enable),
                .gated_clk   (high_clk)
            );

            leman_clock_gate u_control_gate (
                .clk         (clk),
                .enable      (from_result | from_fill),
                .test_enable (test_enable),
                .gated_clk   (control_clk)
            );

            always @(posedge low_clk) begin
                data_low <= next_data[31:0];
            end

            always @(posedge high_clk) begin
                data_high <= next_data[63:32];
            end

            always @(posedge control_clk) begin
                mask <= next_mask;
                row  <= next_row;
            end

            always @(posedge clk) begin
                if (reset)
                    bank_write_enable[b] <= 1'b0;
                else
                    bank_write_enable[b] <= from_result | from_fill;
            end

            assign bank_write_data[64*b +: 64] = {data_high, data_low};
            assign bank_write_mask[64*b +: 64] = {{32{mask[1]}}, {32{mask[0]}}};
            assign bank_write_row[7*b +: 7]    = row;
        end
    endgenerate

    // SCOREBOARD CLEAR
    // Cleared as the quad's last slot enters the merge registers, a cycle before the bank write.
    assign clear_valid = result_valid & result_clear;
    assign clear_pair  = result_dst;
    assign clear_quad  = result_quad;

    // COMPLETION EVENT
    always @(posedge clk) begin
        if (reset) begin
            event_valid       <= 1'b0;
            accumulated_flags <= 4'd0;
        end else begin
            event_valid <= result_valid & result_last;
            if (result_valid & result_last)
                accumulated_flags <= 4'd0;
            else if (result_valid)
                accumulated_flags <= accumulated_flags | slot_flags;
        end
    end

    always @(posedge clk) begin
        if (result_valid & result_last) begin
            event_tag   <= result_tag;
            event_flags <= accumulated_flags | slot_flags;
        end
    end

    assign busy = (|stage_valid) | result_valid | event_valid | (|bank_write_enable);

endmodule
