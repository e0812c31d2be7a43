// Unit testbench for fe_unit feeding smp_ring, driven cycle by cycle from a stimulus file
`timescale 1ns / 1ps

module tb_fe;

    localparam int MaxCycles = 400000;

    logic [135:0] stimulus [MaxCycles];
    int           cycles;
    int           cycle;
    int           log_file;
    string        stimulus_path;
    string        log_path;
    logic         read_delay1;
    logic         read_delay2;

    logic         clk;
    logic         rst_n;
    logic         scan_en;
    logic [31:0]  rf_iq;
    logic         rf_iq_valid;
    logic         accept;
    logic [23:0]  tb_abs;
    logic [4:0]   tb_slot;
    logic [9:0]   tb_spos;
    logic         tb_write;
    logic [23:0]  freq_word;
    logic         nco_load;
    logic [23:0]  nco_load_value;
    logic [23:0]  nco_phase;
    logic         smp_valid;
    logic [31:0]  smp_data;
    logic [23:0]  smp_abs;
    logic [4:0]   smp_slot;
    logic [9:0]   smp_spos;
    logic         smp_write;
    logic         wr_event;
    logic [23:0]  wr_abs;
    logic [4:0]   wr_slot;
    logic [9:0]   wr_spos;
    logic [8:0]   wr_addr;
    logic         rd_en;
    logic [8:0]   rd_addr;
    logic [31:0]  rd_data;

    fe_unit u_fe (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .rf_iq          (rf_iq),
        .rf_iq_valid    (rf_iq_valid),
        .accept         (accept),
        .tb_abs         (tb_abs),
        .tb_slot        (tb_slot),
        .tb_spos        (tb_spos),
        .tb_write       (tb_write),
        .freq_word      (freq_word),
        .nco_load       (nco_load),
        .nco_load_value (nco_load_value),
        .nco_phase      (nco_phase),
        .smp_valid      (smp_valid),
        .smp_data       (smp_data),
        .smp_abs        (smp_abs),
        .smp_slot       (smp_slot),
        .smp_spos       (smp_spos),
        .smp_write      (smp_write)
    );

    smp_ring u_ring (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .in_valid (smp_valid),
        .in_data  (smp_data),
        .in_abs   (smp_abs),
        .in_slot  (smp_slot),
        .in_spos  (smp_spos),
        .in_write (smp_write),
        .wr_event (wr_event),
        .wr_abs   (wr_abs),
        .wr_slot  (wr_slot),
        .wr_spos  (wr_spos),
        .wr_addr  (wr_addr),
        .rd_en    (rd_en),
        .rd_addr  (rd_addr),
        .rd_data  (rd_data)
    );

    // Inputs of one cycle, applied at the falling edge inside it
    task automatic apply(input int index);
        logic [135:0] word;
        word = stimulus[index];
        rst_n = ~word[0];
        rf_iq_valid = word[1];
        rf_iq = word[33:2];
        freq_word = word[57:34];
        nco_load = word[58];
        nco_load_value = word[82:59];
        tb_abs = word[106:83];
        tb_slot = word[111:107];
        tb_spos = word[121:112];
        tb_write = word[122];
        rd_en = word[123];
        rd_addr = word[132:124];
    endtask

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_path)) begin
            $fatal(1, "tb_fe: +stimulus=FILE is required");
        end
        if (!$value$plusargs("log=%s", log_path)) begin
            $fatal(1, "tb_fe: +log=FILE is required");
        end
        if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MaxCycles) begin
            $fatal(1, "tb_fe: +cycles=N is required, at most %0d", MaxCycles);
        end
        $readmemh(stimulus_path, stimulus, 0, cycles - 1);
        log_file = $fopen(log_path, "w");
        if (log_file == 0) begin
            $fatal(1, "tb_fe: cannot write %s", log_path);
        end
        scan_en = 1'b0;
        read_delay1 = 1'b0;
        read_delay2 = 1'b0;
        cycle = 0;
        clk = 1'b0;
        apply(0);
        forever begin
            #5 clk = ~clk;
        end
    end

    always @(negedge clk) begin
        apply(cycle);
    end

    // Outputs at the end of each cycle
    always @(posedge clk) begin
        if (accept) begin
            $fwrite(log_file, "P %0d %06h\n", cycle, nco_phase);
        end
        if (smp_valid) begin
            $fwrite(log_file, "S %0d %08h %06h %02h %03h %01h\n", cycle, smp_data, smp_abs, smp_slot, smp_spos, smp_write);
        end
        if (wr_event) begin
            $fwrite(log_file, "W %0d %03h %06h %02h %03h\n", cycle, wr_addr, wr_abs, wr_slot, wr_spos);
        end
        if (read_delay2) begin
            $fwrite(log_file, "R %0d %08h\n", cycle, rd_data);
        end
        read_delay2 = read_delay1;
        read_delay1 = rd_en;
        cycle = cycle + 1;
        if (cycle == cycles) begin
            $fwrite(log_file, "END %0d\n", cycle);
            $fclose(log_file);
            $finish;
        end
    end

endmodule
