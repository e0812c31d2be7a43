// Window loader: reads the ring in bit-reversed sample order and hands out stage-0 pairs
module fft_loader (
    input  logic        clk,
    input  logic        data_clk,
    input  logic        rst_n,

    input  logic        start,
    input  logic [8:0]  start_addr,

    output logic        ring_rd_en,
    output logic [8:0]  ring_rd_addr,
    input  logic [31:0] ring_rd_data,

    output logic        pair_valid,
    output logic [5:0]  pair_index,
    output logic [31:0] even_sample,
    output logic [31:0] odd_sample
);

    function automatic logic [6:0] bitrev7(input logic [6:0] value);
        logic [6:0] reversed;
        for (int bit_index = 0; bit_index < 7; bit_index++) begin
            reversed[bit_index] = value[6 - bit_index];
        end
        return reversed;
    endfunction

    // Ring read requests

    logic [8:0] window_start;
    logic [6:0] read_count;
    logic [6:0] read_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_start <= 9'd0;
            read_count <= 7'd0;
            read_index <= 7'd0;
            ring_rd_en <= 1'b0;
            ring_rd_addr <= 9'd0;
        end else if (start) begin
            window_start <= start_addr;
            read_count <= 7'd1;
            read_index <= 7'd0;
            ring_rd_en <= 1'b1;
            ring_rd_addr <= start_addr;
        end else if (ring_rd_en) begin
            read_count <= read_count + 7'd1;
            read_index <= read_count;
            ring_rd_en <= (read_count != 7'd0);
            ring_rd_addr <= window_start + {2'b00, bitrev7(read_count)};
        end
    end

    // Ring read latency

    logic [1:0]      fetch_valid;
    logic [1:0][6:0] fetch_index;
    logic            sample_valid;
    logic [6:0]      sample_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid <= 2'd0;
            fetch_index <= '0;
            sample_valid <= 1'b0;
            sample_index <= 7'd0;
        end else begin
            fetch_valid <= {fetch_valid[0], ring_rd_en};
            fetch_index <= {fetch_index[0], read_index};
            sample_valid <= fetch_valid[1];
            sample_index <= fetch_index[1];
        end
    end

    // Sample and the even sample waiting for its partner

    logic [31:0] sample;
    logic [31:0] held_sample;

    always_ff @(posedge data_clk) begin
        sample <= ring_rd_data;
        if (sample_valid && !sample_index[0]) begin
            held_sample <= sample;
        end
    end

    assign pair_valid = sample_valid & sample_index[0];
    assign pair_index = sample_index[6:1];
    assign even_sample = held_sample;
    assign odd_sample = sample;

endmodule
