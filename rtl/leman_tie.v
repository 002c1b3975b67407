// Tie cells that synthesis keeps as cells, so that a metal edit can swap one for the other.
module leman_tie_high (
    output H
);

    assign H = 1'b1;

endmodule

module leman_tie_low (
    output L
);

    assign L = 1'b0;

endmodule
