// Fill port and one-beat fill buffer that writes its rows through free bank write ports.
module leman_fill_buffer (
    input              clk,
    input              reset,
    input              test_enable,
    input              fill_enable,

    // PORT
    input              fill_valid,
    output reg         fill_ready,
    input      [255:0] fill_data,
    input      [6:0]   fill_reg,
    input              fill_quad,

    // ORDERING
    output     [5:0]   lookup_pair,
    input      [1:0]   pending,
    input      [1:0]   rdout_pending_quads,
    input      [6:0]   rdout_pending_reg,
    input              reading_valid,
    input      [5:0]   reading_a,
    input      [5:0]   reading_b,
    input      [5:0]   reading_c,
    input              reading_use_b,
    input              reading_use_c,
    input      [1:0]   reading_quads,

    // BANK WRITE PORTS
    input      [7:0]   write_busy_next,
    output reg [7:0]   fill_write,
    output     [511:0] fill_word,
    output     [55:0]  fill_row,

    // STATE FOR LAUNCH
    output reg         beat_valid,
    output reg [6:0]   beat_reg,
    output reg         beat_quad,
    output             buffer_valid,
    output reg [6:0]   buffer_reg,
    output reg         buffer_quad,

    output             busy
);

    reg  [255:0] beat_data;
    reg  [255:0] buffer_data;
    reg  [3:0]   lane_pending;

    wire         beat_clk;
    wire         buffer_clk;
    wire [7:0]   commit;
    wire [3:0]   lane_commit;
    wire [3:0]   next_pending;

    // INPUT REGISTER
    // fill_valid drives the gate straight from the pin, within the same 640 ps input budget as the
    // ready flop.
    leman_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (fill_valid),
        .test_enable (test_enable),
        .gated_clk   (beat_clk)
    );

    always @(posedge beat_clk) begin
        beat_data <= fill_data;
        beat_reg  <= fill_reg;
        beat_quad <= fill_quad;
    end

    always @(posedge clk) begin
        if (reset)
            beat_valid <= 1'b0;
        else
            beat_valid <= fill_valid & fill_ready;
    end

    // BUFFER
    leman_clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (beat_valid),
        .test_enable (test_enable),
        .gated_clk   (buffer_clk)
    );

    always @(posedge buffer_clk) begin
        buffer_data <= beat_data;
        buffer_reg  <= beat_reg;
        buffer_quad <= beat_quad;
    end

    assign buffer_valid = |lane_pending;

    // RELEASE
    // The rows wait for earlier writers and readers of the register and for an operation still reading it.
    wire [5:0] buffer_pair   = buffer_reg[6:1];
    wire       hit_write     = pending[buffer_quad];
    wire       hit_rdout     = rdout_pending_quads[buffer_quad] & (rdout_pending_reg == buffer_reg);
    wire       hit_reading   = reading_valid & reading_quads[buffer_quad] &
                               ((buffer_pair == reading_a) |
                                (reading_use_b & (buffer_pair == reading_b)) |
                                (reading_use_c & (buffer_pair == reading_c)));
    wire       release_rows  = buffer_valid & ~hit_write & ~hit_rdout & ~hit_reading;

    assign lookup_pair = buffer_pair;

    // ROWS PER BANK
    // Bank b holds lane (b - r - 4q) mod 8 of the beat when that value is below 4.
    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : gen_bank
            localparam [2:0] BANK = b;

            wire [2:0] lane = BANK - buffer_reg[2:0] - {buffer_quad, 2'b00};

            assign commit[b]             = release_rows & ~lane[2] & lane_pending[lane[1:0]] & ~write_busy_next[b];
            assign fill_word[64*b +: 64] = buffer_data[64*lane[1:0] +: 64];
            assign fill_row[7*b +: 7]    = {buffer_quad, lane[1:0], buffer_reg[6:3]};
        end
    endgenerate

    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : gen_lane
            localparam [2:0] LANE = j;

            wire [2:0] bank = buffer_reg[2:0] + {buffer_quad, 2'b00} + LANE;

            assign lane_commit[j] = commit[bank];
        end
    endgenerate

    assign next_pending = beat_valid ? 4'hf : (lane_pending & ~lane_commit);

    always @(posedge clk) begin
        if (reset) begin
            lane_pending <= 4'd0;
            fill_write   <= 8'd0;
        end else begin
            lane_pending <= next_pending;
            fill_write   <= commit;
        end
    end

    // READY
    // A beat is buffered two edges after its transfer, so ready rises only once the buffer is known to be empty by then.
    // fill_valid enters this flop through one gate, which fits the 640 ps input budget.
    always @(posedge clk) begin
        if (reset)
            fill_ready <= 1'b0;
        else
            fill_ready <= fill_enable & ~(fill_valid & fill_ready) & ~beat_valid & (next_pending == 4'd0);
    end

    assign busy = beat_valid | buffer_valid | (|fill_write);

endmodule
