// 128-point transform over four two-port banks. The loader streams a ring window in
// bit-reversed order and stage 0 is written as the pairs arrive, then NUM_BUTTERFLIES
// butterflies a cycle run stages 1 to 6 in place. Element i lives in bank
// {i[1], parity(i)} at word {buffer, i[6:2]}, which gives the reads and the writes of
// one cycle four different banks. The datapath clock is gated off while idle.
module fft_unit #(
    parameter int NUM_BUTTERFLIES = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        start,
    input  logic [8:0]  start_addr,
    input  logic [2:0]  buf_sel,
    output logic        busy,
    output logic        done,
    output logic [15:0] cycles,

    output logic        ring_rd_en,
    output logic [8:0]  ring_rd_addr,
    input  logic [31:0] ring_rd_data,

    input  logic        bin_rd_en,
    input  logic [2:0]  bin_rd_buf,
    input  logic [6:0]  bin_rd_idx,
    output logic        bin_rd_ready,
    output logic [31:0] bin_rd_data
);

    localparam int RESULTS = 2 * NUM_BUTTERFLIES;

    // Datapath clock

    logic datapath_clk;

    wrap_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (busy),
        .scan_en   (scan_en),
        .gated_clk (datapath_clk)
    );

    // Sequencing

    logic                                load_start;
    logic [2:0]                          buffer;
    logic                                pair_valid;
    logic [5:0]                          pair_index;
    logic [3:0]                          read_request;
    logic [3:0][4:0]                     read_address;
    logic [NUM_BUTTERFLIES-1:0][1:0]     select_a;
    logic [NUM_BUTTERFLIES-1:0][1:0]     select_b;
    logic [NUM_BUTTERFLIES-1:0][5:0]     twiddle_index;
    logic [3:0]                          write_request;
    logic [3:0][4:0]                     write_address;
    logic [3:0][1:0]                     write_select;

    fft_control #(
        .NUM_BUTTERFLIES (NUM_BUTTERFLIES)
    ) u_control (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (start),
        .buf_sel       (buf_sel),
        .load_start    (load_start),
        .buffer        (buffer),
        .pair_valid    (pair_valid),
        .pair_index    (pair_index),
        .read_request  (read_request),
        .read_address  (read_address),
        .select_a      (select_a),
        .select_b      (select_b),
        .twiddle_index (twiddle_index),
        .write_request (write_request),
        .write_address (write_address),
        .write_select  (write_select),
        .busy          (busy),
        .done          (done),
        .cycles        (cycles),
        .bin_ready     (bin_rd_ready)
    );

    // Window load

    logic [31:0] even_sample;
    logic [31:0] odd_sample;

    fft_loader u_loader (
        .clk          (clk),
        .data_clk     (datapath_clk),
        .rst_n        (rst_n),
        .start        (load_start),
        .start_addr   (start_addr),
        .ring_rd_en   (ring_rd_en),
        .ring_rd_addr (ring_rd_addr),
        .ring_rd_data (ring_rd_data),
        .pair_valid   (pair_valid),
        .pair_index   (pair_index),
        .even_sample  (even_sample),
        .odd_sample   (odd_sample)
    );

    // Banks

    logic                bin_take;
    logic [1:0]          bin_bank;
    logic [3:0][31:0]    bank_data;
    logic [RESULTS-1:0][31:0] results;

    assign bin_take = bin_rd_en & bin_rd_ready;
    assign bin_bank = {bin_rd_idx[1], ^bin_rd_idx};

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        fft_bank #(
            .NUM_RESULTS (RESULTS),
            .BANK        (2'(bank))
        ) u_bank (
            .clk           (clk),
            .rst_n         (rst_n),
            .scan_en       (scan_en),
            .buffer        (buffer),
            .read_request  (read_request[bank]),
            .read_address  (read_address[bank]),
            .bin_take      (bin_take),
            .bin_bank      (bin_bank),
            .bin_address   ({bin_rd_buf, bin_rd_idx[6:2]}),
            .read_data     (bank_data[bank]),
            .write_request (write_request[bank]),
            .write_address (write_address[bank]),
            .write_select  (write_select[bank]),
            .results       (results)
        );
    end

    // Operand routing and the bin port

    logic [NUM_BUTTERFLIES-1:0][31:0] operand_a;
    logic [NUM_BUTTERFLIES-1:0][31:0] operand_b;

    fft_crossbar #(
        .NUM_BUTTERFLIES (NUM_BUTTERFLIES)
    ) u_crossbar (
        .clk       (clk),
        .rst_n     (rst_n),
        .bank_data (bank_data),
        .select_a  (select_a),
        .select_b  (select_b),
        .operand_a (operand_a),
        .operand_b (operand_b),
        .bin_take  (bin_take),
        .bin_bank  (bin_bank),
        .bin_data  (bin_rd_data)
    );

    // Butterflies

    for (genvar butterfly = 0; butterfly < NUM_BUTTERFLIES; butterfly++) begin : g_butterfly
        logic [16:0] product_i;
        logic [16:0] product_q;

        fft_multiplier u_multiplier (
            .clk           (datapath_clk),
            .operand       (operand_b[butterfly]),
            .twiddle_index (twiddle_index[butterfly]),
            .product_i     (product_i),
            .product_q     (product_q)
        );

        // Only the first butterfly takes loader pairs
        fft_addsub u_addsub (
            .clk         (datapath_clk),
            .operand     (operand_a[butterfly]),
            .product_i   (product_i),
            .product_q   (product_q),
            .load_select (pair_valid & (butterfly == 0)),
            .even_sample (even_sample),
            .odd_sample  (odd_sample),
            .sum         (results[2 * butterfly]),
            .difference  (results[2 * butterfly + 1])
        );
    end

endmodule
