// Testbench that reads the ID register over APB from a gate-level netlist and compares it with +expect.
`timescale 1ns/10ps

module leman_fpu_id_tb;

    localparam integer WAIT_LIMIT = 16;     // APB cycles before an access counts as hung

    // PORTS
    reg          clk_core = 1'b0;
    reg          clk_apb = 1'b0;
    reg          rst_core_n = 1'b0;
    reg          rst_apb_n = 1'b0;
    reg          apb_psel = 1'b0;
    reg          apb_penable = 1'b0;
    reg          apb_pwrite = 1'b0;
    reg  [11:0]  apb_paddr = 12'd0;

    wire         disp_ready;
    wire         cmpl_valid;
    wire [7:0]   cmpl_tag;
    wire [3:0]   cmpl_flags;
    wire         fill_ready;
    wire         rdout_valid;
    wire [255:0] rdout_data;
    wire [7:0]   rdout_tag;
    wire [6:0]   rdout_reg;
    wire         rdout_quad;
    wire         rdout_last;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire [7:0]   scan_out;

    leman_fpu dut (
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n),
        .clk_apb     (clk_apb),
        .rst_apb_n   (rst_apb_n),
        .disp_valid  (1'b0),
        .disp_ready  (disp_ready),
        .disp_op     (64'd0),
        .cmpl_valid  (cmpl_valid),
        .cmpl_tag    (cmpl_tag),
        .cmpl_flags  (cmpl_flags),
        .fill_valid  (1'b0),
        .fill_ready  (fill_ready),
        .fill_data   (256'd0),
        .fill_reg    (7'd0),
        .fill_quad   (1'b0),
        .rdout_valid (rdout_valid),
        .rdout_ready (1'b0),
        .rdout_data  (rdout_data),
        .rdout_tag   (rdout_tag),
        .rdout_reg   (rdout_reg),
        .rdout_quad  (rdout_quad),
        .rdout_last  (rdout_last),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (32'd0),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (1'b0),
        .scan_mode   (1'b0),
        .scan_in     (8'd0),
        .scan_out    (scan_out)
    );

    // CLOCKS
    // clk_apb runs a quarter period behind clk_core, as in the scan testbench.
    always #5 clk_core = ~clk_core;

    initial begin
        #2.5;
        forever #5 clk_apb = ~clk_apb;
    end

    // ID READ
    // Inputs change at the falling edge of clk_apb, and the response is taken at the rising edge
    // at which apb_pready is high.
    reg  [31:0] expected;
    reg  [31:0] read_value;
    reg         read_error;
    reg         completed;
    integer     waits;

    initial begin
        if (!$value$plusargs("expect=%h", expected)) begin
            $display("FAIL id read: no +expect value");
            $fatal(1, "no expected value");
        end

        repeat (8)
            @(posedge clk_apb);
        @(negedge clk_apb);
        rst_core_n = 1'b1;
        rst_apb_n = 1'b1;
        repeat (8)
            @(posedge clk_apb);

        @(negedge clk_apb);
        apb_psel = 1'b1;
        apb_pwrite = 1'b0;
        apb_paddr = 12'h000;
        @(negedge clk_apb);
        apb_penable = 1'b1;
        waits = 0;
        @(posedge clk_apb);
        while (apb_pready !== 1'b1 && waits < WAIT_LIMIT) begin
            waits = waits + 1;
            @(posedge clk_apb);
        end
        completed = (apb_pready === 1'b1);
        read_value = apb_prdata;
        read_error = apb_pslverr;
        @(negedge clk_apb);
        apb_psel = 1'b0;
        apb_penable = 1'b0;

        if (!completed)
            $display("FAIL id read: no apb_pready within %0d cycles", WAIT_LIMIT);
        else if (read_error !== 1'b0)
            $display("FAIL id read: apb_pslverr is %b", read_error);
        else if (read_value !== expected)
            $display("FAIL id read: ID reads 0x%h, expected 0x%h", read_value, expected);
        else
            $display("PASS id read: ID reads 0x%h after %0d wait states", read_value, waits);
        $finish;
    end

endmodule
