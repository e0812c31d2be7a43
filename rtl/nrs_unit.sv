// NRS sequence store with its fill engine and the lookup port.
// A fill computes the four scrambling bits c(218..221) of every slot and NRS
// symbol of one cell, one (slot, symbol) a cycle, packs eight groups into a
// word and writes the five words of the cell. Lookups own the single-port
// store whenever they come, so a finished word waits in a register until a
// cycle without a lookup.
module nrs_unit (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         fill_req,
    input  logic [3:0]   fill_cell,
    input  logic [8:0]   fill_pci,
    input  logic         drop,
    input  logic [3:0]   drop_cell,
    output logic [15:0]  filled,
    output logic         fill_busy,
    output logic [47:0]  vshift_all,
    output logic [143:0] filled_pci,

    input  logic         rd_en,
    input  logic [3:0]   rd_cell,
    input  logic [4:0]   rd_slot,
    output logic [7:0]   rd_bits
);

    // Pending requests
    logic [15:0]      pending;
    logic [8:0]       pending_pci [16];
    logic [15:0]      request_hit;
    logic             start;
    logic [3:0]       start_cell;
    logic             start_found;

    // Active fill
    logic             running;
    logic             init_step;
    logic             generated;
    logic [3:0]       fill_index;
    logic [8:0]       pci;
    logic [2:0]       pci_mod6;
    logic             cancel;
    logic [4:0]       slot;
    logic             symbol6;
    logic [17:0]      product;
    logic [12:0]      factor6;
    logic [30:0]      c_init;
    logic [3:0]       gold_bits;
    logic             step;
    logic             word_end;
    logic             last_step;
    logic [31:0]      word;
    logic [31:0]      word_next;

    // Write buffer
    logic             write_pending;
    logic             write_last;
    logic [7:0]       write_addr;
    logic [31:0]      write_data;
    logic             write_now;

    // Results
    logic [2:0]       vshift [16];
    logic [8:0]       cell_pci [16];
    logic             done;

    // Store port
    logic             mem_en;
    logic             mem_we;
    logic [7:0]       mem_addr;
    logic [31:0]      mem_rdata;
    logic [1:0]       rd_quarter_d1;
    logic [1:0]       rd_quarter_d2;

    // Requests that hit each cell this cycle
    always_comb begin
        for (int k = 0; k < 16; k++) begin
            request_hit[k] = (fill_req && fill_cell == 4'(k)) || (drop && drop_cell == 4'(k));
        end
    end

    // Lowest pending cell
    always_comb begin
        start_found = 1'b0;
        start_cell = 4'd0;
        for (int k = 15; k >= 0; k--) begin
            if (pending[k]) begin
                start_found = 1'b1;
                start_cell = 4'(k);
            end
        end
    end

    // A request for the cell being picked in the same cycle defers the pick by a cycle.
    assign start = !running && start_found && !request_hit[start_cell];

    assign cancel = running && request_hit[fill_index];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 16'd0;
        end else begin
            for (int k = 0; k < 16; k++) begin
                if (fill_req && fill_cell == 4'(k)) begin
                    pending[k] <= 1'b1;
                end else if (drop && drop_cell == 4'(k)) begin
                    pending[k] <= 1'b0;
                end else if (start && start_cell == 4'(k)) begin
                    pending[k] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 16; k++) begin
                pending_pci[k] <= 9'd0;
            end
        end else if (fill_req) begin
            pending_pci[fill_cell] <= fill_pci;
        end
    end

    // c_init per 3GPP TS 36.211, section 10.2.6
    // c_init = 2^10 * A * K + K with K = 2*PCI + 1 < 2^10, so it is {A*K, K}.
    // A = 7*(slot+1) + symbol + 1 steps by K from symbol 5 to 6 and by 6K to the next slot.
    assign c_init = {3'd0, product, pci, 1'b1};

    nrs_gold_masks u_gold (
        .c_init (c_init),
        .bits   (gold_bits)
    );

    assign word_end = symbol6 && (slot[1:0] == 2'd3);
    assign last_step = symbol6 && (slot == 5'd19);
    assign step = running && !init_step && !generated && !(word_end && write_pending && !write_now);

    // Constant slices only: a variable part-select on the left becomes a
    // shift by a negative amount in some tools' netlists, which a two-state
    // simulator reads as zero.
    always_comb begin
        word_next = word;
        for (int group = 0; group < 8; group++) begin
            if ({slot[1:0], symbol6} == 3'(group)) begin
                word_next[4 * group +: 4] = gold_bits;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            init_step <= 1'b0;
            generated <= 1'b0;
            fill_index <= 4'd0;
            pci <= 9'd0;
            pci_mod6 <= 3'd0;
            slot <= 5'd0;
            symbol6 <= 1'b0;
            product <= 18'd0;
            factor6 <= 13'd0;
            word <= 32'd0;
        end else if (start) begin
            running <= 1'b1;
            init_step <= 1'b1;
            generated <= 1'b0;
            fill_index <= start_cell;
            pci <= pending_pci[start_cell];
            slot <= 5'd0;
            symbol6 <= 1'b0;
        end else if (cancel || done) begin
            running <= 1'b0;
            init_step <= 1'b0;
        end else if (init_step) begin
            init_step <= 1'b0;
            product <= 18'({pci, 1'b1}) * 18'd13;
            factor6 <= 13'({pci, 1'b1}) * 13'd6;
            pci_mod6 <= 3'(pci % 9'd6);
        end else if (step && last_step) begin
            generated <= 1'b1;
        end else if (step) begin
            word <= word_next;
            symbol6 <= !symbol6;
            if (symbol6) begin
                slot <= slot + 5'd1;
                product <= product + 18'(factor6);
            end else begin
                product <= product + 18'({pci, 1'b1});
            end
        end
    end

    // Word write buffer
    assign write_now = write_pending && !rd_en;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
            write_last <= 1'b0;
            write_addr <= 8'd0;
            write_data <= 32'd0;
        end else if (cancel) begin
            write_pending <= 1'b0;
            write_last <= 1'b0;
        end else if (step && word_end) begin
            write_pending <= 1'b1;
            write_last <= last_step;
            write_addr <= {fill_index, 1'b0, slot[4:2]};
            write_data <= word_next;
        end else if (write_now) begin
            write_pending <= 1'b0;
        end
    end

    // The running flag stays up until the last word is in the store.
    assign done = running && write_now && write_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filled <= 16'd0;
            for (int k = 0; k < 16; k++) begin
                vshift[k] <= 3'd0;
                cell_pci[k] <= 9'd0;
            end
        end else begin
            for (int k = 0; k < 16; k++) begin
                if (request_hit[k]) begin
                    filled[k] <= 1'b0;
                end else if (done && fill_index == 4'(k)) begin
                    filled[k] <= 1'b1;
                    vshift[k] <= pci_mod6;
                    cell_pci[k] <= pci;
                end
            end
        end
    end

    always_comb begin
        for (int k = 0; k < 16; k++) begin
            vshift_all[3*k +: 3] = vshift[k];
            filled_pci[9*k +: 9] = cell_pci[k];
        end
    end

    assign fill_busy = running || (|pending);

    // Store port, lookups first
    // The lookup request reaches the macro through this mux rather than a local flop, which keeps
    // the lookup latency at two cycles. The requester drives rd_en, rd_cell and rd_slot from flops.
    assign mem_en = rd_en || write_pending;
    assign mem_we = !rd_en;
    assign mem_addr = rd_en ? {rd_cell, 1'b0, rd_slot[4:2]} : write_addr;

    wrap_sram_1p_256x32 u_store (
        .clk     (clk),
        .scan_en (scan_en),
        .en      (mem_en),
        .we      (mem_we),
        .addr    (mem_addr),
        .wdata   (write_data),
        .rdata   (mem_rdata)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_quarter_d1 <= 2'd0;
            rd_quarter_d2 <= 2'd0;
        end else begin
            rd_quarter_d1 <= rd_slot[1:0];
            rd_quarter_d2 <= rd_quarter_d1;
        end
    end

    assign rd_bits = mem_rdata[{rd_quarter_d2, 3'b000} +: 8];

endmodule
