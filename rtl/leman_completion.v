// Completion queue that merges operation and read-out completions onto the completion port.
module leman_completion (
    input            clk,
    input            reset,
    input            test_enable,

    // SOURCES
    input            arith_valid,
    input      [7:0] arith_tag,
    input      [3:0] arith_flags,
    input            rdout_valid,
    input      [7:0] rdout_tag,

    // PORT
    output reg       cmpl_valid,
    output reg [7:0] cmpl_tag,
    output reg [3:0] cmpl_flags,

    output           room,
    output           busy
);

    reg  [1:0]  write_pointer;
    reg  [1:0]  read_pointer;
    reg  [2:0]  count;
    wire [47:0] entries;            // tag and flags, 12 bits each

    wire        pop          = (count != 3'd0);
    wire [11:0] head         = entries[12*read_pointer +: 12];
    wire [1:0]  rdout_slot   = write_pointer + {1'b0, arith_valid};

    // QUEUE
    // Operation completions are at least two cycles apart and a read-out is offered only while at most one
    // entry waits, so four entries never overflow.
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : gen_entry
            wire        write_arith = arith_valid & (write_pointer == i);
            wire        write_rdout = rdout_valid & (rdout_slot == i);
            wire        gated_clk;
            reg  [11:0] entry;

            leman_clock_gate u_gate (
                .clk         (clk),
                .enable      (write_arith | write_rdout),
                .test_enable (test_enable),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                entry <= write_arith ? {arith_tag, arith_flags} : {rdout_tag, 4'd0};
            end

            assign entries[12*i +: 12] = entry;
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            count         <= 3'd0;
        end else begin
            write_pointer <= write_pointer + {1'b0, arith_valid} + {1'b0, rdout_valid};
            read_pointer  <= read_pointer + {1'b0, pop};
            count         <= count + {2'b00, arith_valid} + {2'b00, rdout_valid} - {2'b00, pop};
        end
    end

    // PORT REGISTER
    always @(posedge clk) begin
        if (reset) begin
            cmpl_valid <= 1'b0;
            cmpl_tag   <= 8'd0;
            cmpl_flags <= 4'd0;
        end else begin
            cmpl_valid <= pop;
            cmpl_tag   <= pop ? head[11:4] : 8'd0;
            cmpl_flags <= pop ? head[3:0] : 4'd0;
        end
    end

    assign room = (count <= 3'd1);
    assign busy = pop | cmpl_valid;

endmodule
