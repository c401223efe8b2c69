// Tests whether a stored timestamp lies in the window that ends at the event time.
module ts_recent (
    input  logic [15:0] stamp,
    input  logic [15:0] first,               // oldest timestamp inside the window
    input  logic [15:0] last,                // event time
    input  logic        wraps,               // the window crosses zero
    input  logic        empty,
    output logic        recent
);

    // Two comparisons side by side replace a subtraction followed by a
    // comparison, which keeps the write decision and the filter short.
    logic after_first;
    logic before_last;

    assign after_first = stamp >= first;
    assign before_last = stamp <= last;
    assign recent = ~empty & (wraps ? (after_first | before_last) : (after_first & before_last));

endmodule
