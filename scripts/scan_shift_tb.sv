// Scan shift bench

`timescale 1ns / 1ps

module tpe_scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int MAX_EDGES = 16384;
    localparam time PERIOD = 10;
    localparam time STROBE_LEAD = 2;
    localparam int RUN_LENGTH = 64;
    localparam int RANDOM_LENGTH = 128;
    localparam int MISMATCHES_SHOWN = 4;
    localparam int PROGRESS_STEP = 500;

    // Hold the functional inputs at 0 and both resets high. No scan flop has an asynchronous reset,
    // and SE deselects the synchronous resets, so the shift does not depend on them.
    logic         core_clk;
    logic         ring_clk;
    logic         core_rst_n = 1'b1;
    logic         ring_rst_n = 1'b1;
    logic         db_valid = 1'b0;
    logic         db_ready;
    logic [23:0]  db_data = '0;
    logic         dfq_valid;
    logic         dfq_ready = 1'b0;
    logic [82:0]  dfq_data;
    logic         dsc_valid = 1'b0;
    logic         dsc_ready;
    logic [255:0] dsc_data = '0;
    logic [16:0]  dsc_tag = '0;
    logic [1:0]   dsc_keep = '0;
    logic         atq_valid;
    logic         atq_ready = 1'b0;
    logic [95:0]  atq_data;
    logic         atc_valid = 1'b0;
    logic         atc_ready;
    logic [15:0]  atc_data = '0;
    logic         rri_valid = 1'b0;
    logic         rri_sof = 1'b0;
    logic [7:0]   rri_data = '0;
    logic         rro_valid;
    logic         rro_sof;
    logic [7:0]   rro_data;
    logic         scan_en = 1'b1;
    logic         test_mode = 1'b1;
    logic [7:0]   scan_in = '0;
    logic [7:0]   scan_out;

    logic shift_clock = 1'b0;
    int length [CHAINS];
    logic inverts [CHAINS];
    int compared [CHAINS];
    int mismatches [CHAINS];
    int unknowns [CHAINS];
    logic [CHAINS-1:0] applied [1:MAX_EDGES];

    tpe dut (.*);

    // Drive both clocks from one source, in phase, as the tester does in shift
    always #(PERIOD / 2) shift_clock = ~shift_clock;
    assign core_clk = shift_clock;
    assign ring_clk = shift_clock;

    initial begin
        string table_path;
        int table_file;
        int fields;
        int chain;
        int chain_length;
        int chain_inverts;
        int longest;
        int total;
        int zeros_end;
        int ones_end;
        int failed;
        logic [31:0] random_state;
        logic expected;

        // Read the traced chains: index, flop count, inversion
        if (!$value$plusargs("chains=%s", table_path)) begin
            $display("SHIFT FAIL: no chain table given (+chains=FILE)");
            $fatal(1);
        end
        table_file = $fopen(table_path, "r");
        if (table_file == 0) begin
            $display("SHIFT FAIL: cannot open %0s", table_path);
            $fatal(1);
        end
        longest = 0;
        for (int k = 0; k < CHAINS; k++) begin
            fields = $fscanf(table_file, "%d %d %d\n", chain, chain_length, chain_inverts);
            if (fields != 3 || chain != k || chain_length < 1 || chain_inverts < 0 || chain_inverts > 1) begin
                $display("SHIFT FAIL: line %0d of %0s is not chain %0d, a length and 0 or 1", k + 1, table_path, k);
                $fatal(1);
            end
            length[k] = chain_length;
            inverts[k] = chain_inverts[0];
            compared[k] = 0;
            mismatches[k] = 0;
            unknowns[k] = 0;
            if (chain_length > longest) begin
                longest = chain_length;
            end
        end
        $fclose(table_file);

        // Shift a run of zeros, a run of ones and random data through the longest chain, and
        // random data behind them until they have left it
        zeros_end = RUN_LENGTH;
        ones_end = zeros_end + RUN_LENGTH;
        total = ones_end + RANDOM_LENGTH + longest;
        if (total > MAX_EDGES) begin
            $display("SHIFT FAIL: %0d edges exceed the bench's %0d", total, MAX_EDGES);
            $fatal(1);
        end
        random_state = 32'h1f2e_3d4c;
        for (int edge_index = 1; edge_index <= total; edge_index++) begin
            random_state ^= random_state << 13;
            random_state ^= random_state >> 17;
            random_state ^= random_state << 5;
            if (edge_index <= zeros_end) begin
                applied[edge_index] = '0;
            end else if (edge_index <= ones_end) begin
                applied[edge_index] = '1;
            end else begin
                applied[edge_index] = random_state[CHAINS-1:0];
            end
        end
        $display("SHIFT start: %0d edges of %0d ns, %0d zeros, %0d ones, %0d random",
                 total, PERIOD, RUN_LENGTH, RUN_LENGTH, total - ones_end);

        // Strobe scan_out and drive scan_in shortly before each rising edge
        #(PERIOD / 2 - STROBE_LEAD);
        for (int edges = 0; edges <= total; edges++) begin
            // Compare each full chain's output with its input of length - 1 edges before
            for (int k = 0; k < CHAINS; k++) begin
                if (edges >= length[k]) begin
                    compared[k]++;
                    expected = applied[edges - length[k] + 1][k] ^ inverts[k];
                    if ($isunknown(scan_out[k])) begin
                        unknowns[k]++;
                    end else if (scan_out[k] !== expected) begin
                        mismatches[k]++;
                    end
                    if (scan_out[k] !== expected && mismatches[k] + unknowns[k] <= MISMATCHES_SHOWN) begin
                        $display("SHIFT miss: chain %0d after edge %0d: scan_out %b, expected %b",
                                 k, edges, scan_out[k], expected);
                    end
                end
            end
            // Drive the next bit and report progress
            if (edges < total) begin
                scan_in = applied[edges + 1];
            end
            if (edges > 0 && edges % PROGRESS_STEP == 0) begin
                $display("SHIFT progress: %0d of %0d edges", edges, total);
            end
            #(PERIOD);
        end

        // Report each chain
        failed = 0;
        for (int k = 0; k < CHAINS; k++) begin
            $display("SHIFT chain %0d: length %0d, %0s, %0d cycles compared, %0d mismatches, %0d unknown",
                     k, length[k], inverts[k] ? "inverting" : "non-inverting", compared[k], mismatches[k],
                     unknowns[k]);
            if (compared[k] == 0 || mismatches[k] > 0 || unknowns[k] > 0) begin
                failed++;
            end
        end
        if (failed > 0) begin
            $display("SHIFT FAIL: %0d of %0d chains missed", failed, CHAINS);
            $fatal(1);
        end
        $display("SHIFT PASS: %0d chains", CHAINS);
        $finish;
    end

endmodule
