// Descriptor shadow

module tpe_shadow (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Descriptor return
    input  logic         dsc_valid,
    output logic         dsc_ready,
    input  logic [255:0] dsc_data,
    input  logic [16:0]  dsc_tag,
    input  logic [1:0]   dsc_keep,

    // Ring state for the drop decision
    input  logic [63:0]  ring_enabled,
    input  logic [63:0]  ring_outstanding_zero,

    // Landing events
    output logic [1:0]   land_valid,
    output logic [11:0]  land_ring,
    output logic [21:0]  land_pair,
    output logic [3:0]   land_keep,
    output logic [1:0]   land_drop,
    output logic [1:0]   beat_dropped,

    // Grant
    input  logic         grant_valid,
    input  logic [5:0]   grant_ring,
    input  logic [11:0]  grant_index,
    input  logic         grant_pending,
    output logic         grant_credit,

    // Descriptors to the parser
    output logic         desc_valid,
    output logic [127:0] desc_data,
    output logic [5:0]   desc_ring,
    output logic [11:0]  desc_index,
    input  logic         desc_pop
);

    localparam int BUFFER_DEPTH = 5;

    typedef struct packed {
        logic [255:0] data;
        logic [5:0]   ring;
        logic [10:0]  pair;
        logic [1:0]   keep;
    } beat_t;

    typedef struct packed {
        logic [127:0] data;
        logic [5:0]   ring;
        logic [11:0]  index;
    } descriptor_t;

    // Register the incoming beat while ready, and hold it while its queue is full
    logic       dsc_ready_q;
    logic       beat_valid;
    logic       beat_held;
    logic [1:0] beat_push;
    logic       beat_clock;
    beat_t      beat;

    assign beat_held = beat_valid & ~|beat_push;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= (dsc_valid & dsc_ready_q) | beat_held;
        end
    end

    tpe_clock_gate u_beat_clock_gate (
        .clk         (clk),
        .enable      (dsc_ready_q),
        .test_enable (scan_en),
        .gated_clk   (beat_clock)
    );

    always_ff @(posedge beat_clock) begin
        beat.data <= dsc_data;
        beat.ring <= dsc_tag[16:11];
        beat.pair <= dsc_tag[10:0];
        beat.keep <= dsc_keep;
    end

    // Find the beat's bank pair
    logic beat_bank_pair;

    assign beat_bank_pair = beat.pair[0] ^ beat.ring[0];

    // Decode the granted read
    logic       grant_bank_pair;
    logic [7:0] grant_row;

    assign grant_bank_pair = grant_index[1] ^ grant_ring[0];
    assign grant_row = {grant_ring, grant_index[3:2]};

    // Combine the ring state that lets a beat be written
    logic [63:0] ring_accept;

    assign ring_accept = ring_enabled & ~ring_outstanding_zero;

    // Queue the beats of each bank pair
    logic [1:0]   head_valid_next;
    logic [1:0]   second_valid_next;
    logic [3:0]   read_bank;
    logic [3:0]   bank_ce;
    logic [3:0]   bank_we;
    logic [7:0]   bank_addr [4];
    logic [127:0] bank_wdata [4];

    for (genvar pair = 0; pair < 2; pair++) begin : g_pair
        logic        head_valid;
        logic        second_valid;
        beat_t       head;
        beat_t       second;
        logic        head_accept;
        logic        pair_read;
        logic        land;
        logic        head_load;
        logic        second_load;
        logic        head_clock;
        logic        second_clock;
        logic [5:0]  head_ring_next;
        logic        land_valid_q;
        logic        land_drop_q;
        logic [5:0]  land_ring_q;
        logic [10:0] land_pair_q;
        logic [1:0]  land_keep_q;

        // Land the head unless the granted read uses this pair
        assign pair_read = grant_valid & (grant_bank_pair == 1'(pair));
        assign land = head_valid & ~pair_read;

        // Take the beat when the queue has room
        assign beat_push[pair] = beat_valid & (beat_bank_pair == 1'(pair)) & (~second_valid | land);

        // Advance the queue
        assign head_load = (land & second_valid) | (beat_push[pair] & (~head_valid | land));
        assign second_load = beat_push[pair] & head_valid & (~land | second_valid);
        assign head_valid_next[pair] = (head_valid & ~land) | head_load;
        assign second_valid_next[pair] = (second_valid & ~land) | second_load;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                head_valid <= 1'b0;
                second_valid <= 1'b0;
            end else begin
                head_valid <= head_valid_next[pair];
                second_valid <= second_valid_next[pair];
            end
        end

        // Load the entries on gated clocks
        tpe_clock_gate u_head_clock_gate (
            .clk         (clk),
            .enable      (head_load),
            .test_enable (scan_en),
            .gated_clk   (head_clock)
        );

        tpe_clock_gate u_second_clock_gate (
            .clk         (clk),
            .enable      (second_load),
            .test_enable (scan_en),
            .gated_clk   (second_clock)
        );

        always_ff @(posedge head_clock) begin
            head <= second_valid ? second : beat;
        end

        always_ff @(posedge second_clock) begin
            second <= beat;
        end

        // Take the drop decision from the ring state one cycle before the
        // landing, which keeps the 64-way select off the bank enables. A beat
        // that lands in the first cycle of its ring's disable is still written,
        // and the slot valid bits that it sets are cleared by the next enable.
        always_comb begin
            if (!head_load) begin
                head_ring_next = head.ring;
            end else if (second_valid) begin
                head_ring_next = second.ring;
            end else begin
                head_ring_next = beat.ring;
            end
        end

        always_ff @(posedge clk) begin
            head_accept <= ring_accept[head_ring_next];
        end

        // Drive both banks of the pair
        for (genvar half = 0; half < 2; half++) begin : g_half
            assign read_bank[2 * pair + half] = pair_read & (grant_index[0] == 1'(half));
            assign bank_we[2 * pair + half] = land & head_accept & head.keep[half];
            assign bank_ce[2 * pair + half] = read_bank[2 * pair + half] | bank_we[2 * pair + half];
            assign bank_addr[2 * pair + half] = read_bank[2 * pair + half] ? grant_row : {head.ring, head.pair[2:1]};
            assign bank_wdata[2 * pair + half] = head.data[128 * half +: 128];
        end

        // Report the landing
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                land_valid_q <= 1'b0;
                land_drop_q <= 1'b0;
            end else begin
                land_valid_q <= land;
                land_drop_q <= land & ~head_accept;
            end
        end

        always_ff @(posedge clk) begin
            land_ring_q <= head.ring;
            land_pair_q <= head.pair;
            land_keep_q <= head.keep;
        end

        assign land_valid[pair] = land_valid_q;
        assign land_ring[6 * pair +: 6] = land_ring_q;
        assign land_pair[11 * pair +: 11] = land_pair_q;
        assign land_keep[2 * pair +: 2] = land_keep_q;
        assign land_drop[pair] = land_drop_q;
    end

    assign beat_dropped = land_drop;

    // Accept a beat only if the input register will pass its beat on in the
    // next cycle whatever lands. A beat taken in this cycle may go to either
    // queue, and a held beat goes to its own, so those queues must not be full.
    logic [1:0] waiting_pairs;
    logic       dsc_ready_next;

    always_comb begin
        if (dsc_ready_q) begin
            waiting_pairs = 2'b11;
        end else if (beat_held) begin
            waiting_pairs = {beat_bank_pair, ~beat_bank_pair};
        end else begin
            waiting_pairs = 2'b00;
        end
    end

    assign dsc_ready_next = ~|(second_valid_next & waiting_pairs);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dsc_ready_q <= 1'b1;
        end else begin
            dsc_ready_q <= dsc_ready_next;
        end
    end

    assign dsc_ready = dsc_ready_q & rst_n;

    // Instantiate the banks
    logic [127:0] bank_rdata [4];

    tpe_bank_ram u_bank0 (
        .clk   (clk),
        .ce    (bank_ce[0]),
        .we    (bank_we[0]),
        .addr  (bank_addr[0]),
        .wdata (bank_wdata[0]),
        .rdata (bank_rdata[0])
    );

    tpe_bank_ram u_bank1 (
        .clk   (clk),
        .ce    (bank_ce[1]),
        .we    (bank_we[1]),
        .addr  (bank_addr[1]),
        .wdata (bank_wdata[1]),
        .rdata (bank_rdata[1])
    );

    tpe_bank_ram u_bank2 (
        .clk   (clk),
        .ce    (bank_ce[2]),
        .we    (bank_we[2]),
        .addr  (bank_addr[2]),
        .wdata (bank_wdata[2]),
        .rdata (bank_rdata[2])
    );

    tpe_bank_ram u_bank3 (
        .clk   (clk),
        .ce    (bank_ce[3]),
        .we    (bank_we[3]),
        .addr  (bank_addr[3]),
        .wdata (bank_wdata[3]),
        .rdata (bank_rdata[3])
    );

    // Register the read for the bank data cycle
    logic        read_valid;
    logic [3:0]  read_select;
    logic [5:0]  read_ring;
    logic [11:0] read_index;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= grant_valid;
        end
    end

    always_ff @(posedge clk) begin
        read_select <= read_bank;
        read_ring <= grant_ring;
        read_index <= grant_index;
    end

    // Select the read bank's output
    logic [127:0] bank_output;

    always_comb begin
        bank_output = '0;
        for (int bank = 0; bank < 4; bank++) begin
            bank_output = bank_output | (bank_rdata[bank] & {128{read_select[bank]}});
        end
    end

    // Store descriptors until the parser takes them
    logic [BUFFER_DEPTH-1:0] write_slot;
    logic [BUFFER_DEPTH-1:0] read_slot;
    descriptor_t             selected [BUFFER_DEPTH];
    descriptor_t             buffer_output;

    for (genvar slot = 0; slot < BUFFER_DEPTH; slot++) begin : g_slot
        logic        slot_load;
        logic        slot_clock;
        descriptor_t entry;

        assign slot_load = read_valid & write_slot[slot];

        tpe_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (slot_load),
            .test_enable (scan_en),
            .gated_clk   (slot_clock)
        );

        always_ff @(posedge slot_clock) begin
            entry.data <= bank_output;
            entry.ring <= read_ring;
            entry.index <= read_index;
        end

        assign selected[slot] = entry & {$bits(descriptor_t){read_slot[slot]}};
    end

    // Present the oldest entry
    always_comb begin
        buffer_output = '0;
        for (int slot = 0; slot < BUFFER_DEPTH; slot++) begin
            buffer_output = buffer_output | selected[slot];
        end
    end

    assign desc_data = buffer_output.data;
    assign desc_ring = buffer_output.ring;
    assign desc_index = buffer_output.index;

    // Move the pointers and the count
    logic       buffer_nonempty;
    logic       buffer_pop;
    logic [2:0] buffer_count;
    logic [2:0] buffer_count_filled;
    logic [2:0] buffer_count_next;

    // Apply the late pop after the sums
    assign buffer_pop = desc_pop & buffer_nonempty;
    assign buffer_count_filled = buffer_count + 3'(read_valid);
    assign buffer_count_next = buffer_pop ? buffer_count_filled - 3'd1 : buffer_count_filled;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_slot <= BUFFER_DEPTH'(1);
            read_slot <= BUFFER_DEPTH'(1);
            buffer_count <= 3'd0;
            buffer_nonempty <= 1'b0;
        end else begin
            if (read_valid) begin
                write_slot <= {write_slot[BUFFER_DEPTH-2:0], write_slot[BUFFER_DEPTH-1]};
            end
            if (buffer_pop) begin
                read_slot <= {read_slot[BUFFER_DEPTH-2:0], read_slot[BUFFER_DEPTH-1]};
            end
            buffer_count <= buffer_count_next;
            buffer_nonempty <= buffer_count_next != 3'd0;
        end
    end

    assign desc_valid = buffer_nonempty;

    // Give credit only if a grant made in the next cycle finds a free entry
    // without any pop. The grant enters the buffer four edges after the credit
    // is registered, so the count includes the read in the bank data cycle, the
    // grant in the bank read cycle, the grant pending in the scheduler and a
    // grant that this cycle's credit allows. One descriptor per cycle therefore
    // needs five entries.
    logic       grant_credit_q;
    logic [2:0] committed;
    logic       grant_credit_next;

    assign committed = buffer_count_filled + 3'(grant_valid) + 3'(grant_pending) + 3'(grant_credit_q);
    assign grant_credit_next = (committed < 3'(BUFFER_DEPTH)) | (buffer_pop & (committed == 3'(BUFFER_DEPTH)));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            grant_credit_q <= 1'b1;
        end else begin
            grant_credit_q <= grant_credit_next;
        end
    end

    assign grant_credit = grant_credit_q;

endmodule
