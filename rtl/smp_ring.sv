// Sample ring: one 512x32 SRAM shared by rotated-sample writes and transform window reads.
// Reads always win the port. A sample to be written enters a three-entry holding buffer and goes to
// the SRAM in the first cycle without a read, oldest first, so a write waits out a 128-read window load.
// wr_event and the SRAM write request depend on rd_en in the same cycle.
module smp_ring (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [31:0] in_data,
    input  logic [23:0] in_abs,
    input  logic [4:0]  in_slot,
    input  logic [9:0]  in_spos,
    input  logic        in_write,
    output logic        wr_event,
    output logic [23:0] wr_abs,
    output logic [4:0]  wr_slot,
    output logic [9:0]  wr_spos,
    output logic [8:0]  wr_addr,
    input  logic        rd_en,
    input  logic [8:0]  rd_addr,
    output logic [31:0] rd_data
);

    localparam int Depth = 3;

    logic [31:0] hold_data [Depth];
    logic [23:0] hold_abs [Depth];
    logic [4:0]  hold_slot [Depth];
    logic [9:0]  hold_spos [Depth];
    logic [1:0]  hold_count;
    logic [1:0]  fill_index;
    logic        push;
    logic        pop;
    logic        full;

    logic        ram_en;
    logic [8:0]  ram_addr;

    // Holding buffer control
    assign push = in_valid & in_write;
    assign pop = (hold_count != 2'd0) & ~rd_en;
    assign full = (hold_count == 2'(Depth));
    assign fill_index = hold_count - {1'b0, pop};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_count <= 2'd0;
        end else if (push & ~pop & ~full) begin
            hold_count <= hold_count + 2'd1;
        end else if (pop & ~push) begin
            hold_count <= hold_count - 2'd1;
        end
    end

    // Entry 0 is the head and feeds the SRAM, the others move down on a pop
    always_ff @(posedge clk) begin
        for (int k = 0; k < Depth; k++) begin
            if (push && fill_index == 2'(k)) begin
                hold_data[k] <= in_data;
                hold_abs[k] <= in_abs;
                hold_slot[k] <= in_slot;
                hold_spos[k] <= in_spos;
            end else if (pop && k < Depth - 1) begin
                hold_data[k] <= hold_data[k + 1];
                hold_abs[k] <= hold_abs[k + 1];
                hold_slot[k] <= hold_slot[k + 1];
                hold_spos[k] <= hold_spos[k + 1];
            end
        end
    end

    // A push that finds the buffer full would lose a sample
    // verilator lint_off SYNCASYNCNET
    always_ff @(posedge clk) begin
        if (rst_n) begin
            holding_overflow: assert (!(push && full && !pop)) else $error("smp_ring: holding buffer overflow");
        end
    end
    // verilator lint_on SYNCASYNCNET

    // SRAM port
    assign ram_en = rd_en | pop;
    assign ram_addr = rd_en ? rd_addr : hold_abs[0][8:0];

    wrap_sram_1p_512x32 u_ram (
        .clk     (clk),
        .scan_en (scan_en),
        .en      (ram_en),
        .we      (pop),
        .addr    (ram_addr),
        .wdata   (hold_data[0]),
        .rdata   (rd_data)
    );

    // Write event
    assign wr_event = pop;
    assign wr_abs = hold_abs[0];
    assign wr_slot = hold_slot[0];
    assign wr_spos = hold_spos[0];
    assign wr_addr = hold_abs[0][8:0];

endmodule
