// ---------------------------------------------------------------------------
// scan_shift_tb.sv : pattern shift through every scan chain
// ---------------------------------------------------------------------------

`timescale 1ns / 10ps

module scan_shift_tb;

    parameter integer CHAINS     = 4;
    parameter integer MAX_CYCLES = 8192;
    parameter integer WINDOW     = 256;

    localparam real HALF_PERIOD = 5.0;

    // ---------------------------------------------------------------------------
    // Design under test
    // ---------------------------------------------------------------------------

    // Functional inputs are left open, so their X must not reach a chain.
    reg               clock   = 1'b0;
    reg  [CHAINS-1:0] scan_in = {CHAINS{1'bx}};
    wire [CHAINS-1:0] scan_out;

`ifdef LEVEL_TOP
    enc_top dut (
        .ser_refclk (1'b0),
        .rst_n      (1'b0),
        .aresetn    (1'b0),
        .scan_clk   (clock),
        .test_mode  (1'b1),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );
`else
    `LEVEL dut (
        .clk      (clock),
        .rst_n    (1'b0),
        .scan_en  (1'b1),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );
`endif

    // ---------------------------------------------------------------------------
    // Shift
    // ---------------------------------------------------------------------------

    reg [MAX_CYCLES-1:0] sent [0:CHAINS-1];
    reg [MAX_CYCLES-1:0] seen [0:CHAINS-1];
    reg [31:0]           lfsr [0:CHAINS-1];
    integer              first_known [0:CHAINS-1];
    integer              cycles;
    integer              chain;
    reg                  settled;

    // Every chain gets its own sequence, so a crossed chain cannot match.
    function [31:0] lfsr_next;
        input [31:0] state;
        begin
            lfsr_next = {state[30:0], 1'b0} ^ (state[31] ? 32'h04C11DB7 : 32'h0);
        end
    endfunction

    task shift;
        begin
            cycles  = 0;
            settled = 1'b0;
            while (!settled && cycles < MAX_CYCLES) begin
                settled = 1'b1;
                for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                    seen[chain][cycles] = scan_out[chain];
                    if (first_known[chain] < 0 && (scan_out[chain] === 1'b0 || scan_out[chain] === 1'b1))
                        first_known[chain] = cycles;
                    if (first_known[chain] < 0 || cycles - first_known[chain] < WINDOW)
                        settled = 1'b0;

                    lfsr[chain]          = lfsr_next(lfsr[chain]);
                    sent[chain][cycles]  = lfsr[chain][31];
                    scan_in[chain]       = lfsr[chain][31];
                end
                cycles = cycles + 1;
                #(HALF_PERIOD) clock = 1'b1;
                #(HALF_PERIOD) clock = 1'b0;
            end
        end
    endtask

    // ---------------------------------------------------------------------------
    // Length and pattern
    // ---------------------------------------------------------------------------

    // Each stage hands on its QN, so a chain of length d inverts the data d times.
    function integer measured_length;
        input integer which;
        integer delay;
        integer t;
        reg     match;
        begin
            measured_length = -1;
            for (delay = 1; delay + WINDOW <= cycles && measured_length < 0; delay = delay + 1) begin
                match = 1'b1;
                for (t = delay; t < cycles && match; t = t + 1)
                    if (seen[which][t] !== (sent[which][t - delay] ^ delay[0]))
                        match = 1'b0;
                if (match)
                    measured_length = delay;
            end
        end
    endfunction

    function integer known_before;
        input integer which;
        input integer length;
        integer t;
        begin
            known_before = 0;
            for (t = 0; t < length; t = t + 1)
                if (seen[which][t] === 1'b0 || seen[which][t] === 1'b1)
                    known_before = known_before + 1;
        end
    endfunction

    // ---------------------------------------------------------------------------
    // Sequence
    // ---------------------------------------------------------------------------

    integer length;
    integer expected;
    integer early;
    integer failures;
    reg [8*40-1:0] verdict;

    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            lfsr[chain]        = 32'h1234_5678 + 32'h9E37_79B9 * chain;
            first_known[chain] = -1;
        end

        // The clock stays low first, so the gate latches open on their test enable.
        #(HALF_PERIOD);
        shift;
        $display("SHIFT CYCLES %0d", cycles);

        failures = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length = measured_length(chain);
            if (!$value$plusargs($sformatf("expected%0d=%%d", chain), expected))
                expected = -1;
            early = length > 0 ? known_before(chain, length) : 0;

            if (length < 0)
                verdict = "FAIL no pattern";
            else if (early > 0)
                verdict = "FAIL known before length";
            else if (expected >= 0 && length != expected)
                verdict = "FAIL length";
            else
                verdict = "PASS";
            if (verdict != "PASS")
                failures = failures + 1;
            $display("CHAIN %0d LENGTH %0d EXPECTED %0d FIRST_KNOWN %0d RESULT %0s",
                     chain, length, expected, first_known[chain], verdict);
        end

        if (failures == 0)
            $display("SCAN PASS");
        else
            $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
        $finish;
    end

endmodule
