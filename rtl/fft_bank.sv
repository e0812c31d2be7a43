// One transform bank: the two-port SRAM with its request and write registers
module fft_bank #(
    parameter int          NUM_RESULTS = 4,
    parameter logic [1:0]  BANK = 2'd0
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         scan_en,

    input  logic [2:0]                   buffer,

    input  logic                         read_request,
    input  logic [4:0]                   read_address,

    input  logic                         bin_take,
    input  logic [1:0]                   bin_bank,
    input  logic [7:0]                   bin_address,

    output logic [31:0]                  read_data,

    input  logic                         write_request,
    input  logic [4:0]                   write_address,
    input  logic [1:0]                   write_select,
    input  logic [NUM_RESULTS-1:0][31:0] results
);

    // Transform reads

    logic       read_enable;
    logic [7:0] read_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable <= 1'b0;
            read_word <= 8'd0;
        end else begin
            read_enable <= read_request;
            if (read_request) begin
                read_word <= {buffer, read_address};
            end
        end
    end

    // A bin request goes to the macro in the cycle it is taken, without a register,
    // so that its data returns two cycles later. It never meets a transform read.
    logic       port_a_enable;
    logic [7:0] port_a_address;

    assign port_a_enable = read_enable | (bin_take & (bin_bank == BANK));
    assign port_a_address = read_enable ? read_word : bin_address;

    // Writes

    logic        write_enable;
    logic [7:0]  write_word;
    logic [31:0] write_data;
    logic [31:0] selected;

    if (NUM_RESULTS == 4) begin : g_four_results
        assign selected = results[write_select];
    end else begin : g_two_results
        assign selected = results[write_select[0]];
        logic unused_select;
        assign unused_select = write_select[1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
            write_word <= 8'd0;
        end else begin
            write_enable <= write_request;
            if (write_request) begin
                write_word <= {buffer, write_address};
            end
        end
    end

    // Address and data load only with a request, so that synthesis gates
    // their clocks while the transform is idle
    always_ff @(posedge clk) begin
        if (write_request) begin
            write_data <= selected;
        end
    end

    wrap_sram_2p_256x32 u_sram (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (port_a_enable),
        .rd_addr (port_a_address),
        .rd_data (read_data),
        .wr_en   (write_enable),
        .wr_addr (write_word),
        .wr_data (write_data)
    );

    // Both ports on one word in one cycle would leave the read undefined
    // verilator lint_off SYNCASYNCNET
    always_ff @(posedge clk) begin
        if (rst_n && !scan_en && port_a_enable && write_enable) begin
            assert (port_a_address != write_word)
            else $error("bank %0d read and write of word %0d in one cycle", BANK, write_word);
        end
    end
    // verilator lint_on SYNCASYNCNET

endmodule
