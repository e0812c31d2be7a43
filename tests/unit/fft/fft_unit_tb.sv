// Transform unit testbench, comparing every bin of every job with the Python model
`timescale 1ns / 1ps

module fft_unit_tb;

    parameter int NUM_BUTTERFLIES = 2;
    parameter int CYCLE_LIMIT = 400;

    localparam int MAX_JOBS = 64;
    localparam int WRITES_PER_TRANSFORM = 7 * 128;
    localparam int PENDING_LIMIT = 3;

    // Clock, reset and the unit

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic checking = 1'b0;

    always #4.34 clk = ~clk;

    logic        start = 1'b0;
    logic [8:0]  start_addr = 9'd0;
    logic [2:0]  buf_sel = 3'd0;
    logic        busy;
    logic        done;
    logic [15:0] cycles;
    logic        ring_rd_en;
    logic [8:0]  ring_rd_addr;
    logic [31:0] ring_rd_data;
    logic        bin_rd_en = 1'b0;
    logic [2:0]  bin_rd_buf = 3'd0;
    logic [6:0]  bin_rd_idx = 7'd0;
    logic        bin_rd_ready;
    logic [31:0] bin_rd_data;

    fft_unit #(
        .NUM_BUTTERFLIES (NUM_BUTTERFLIES)
    ) dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .start        (start),
        .start_addr   (start_addr),
        .buf_sel      (buf_sel),
        .busy         (busy),
        .done         (done),
        .cycles       (cycles),
        .ring_rd_en   (ring_rd_en),
        .ring_rd_addr (ring_rd_addr),
        .ring_rd_data (ring_rd_data),
        .bin_rd_en    (bin_rd_en),
        .bin_rd_buf   (bin_rd_buf),
        .bin_rd_idx   (bin_rd_idx),
        .bin_rd_ready (bin_rd_ready),
        .bin_rd_data  (bin_rd_data)
    );

    // Case files

    logic [31:0] count_word [1];
    logic [23:0] job_word [MAX_JOBS];
    logic [31:0] ring_image [MAX_JOBS * 512];
    logic [31:0] expected [MAX_JOBS * 128];
    int          jobs;
    int          errors = 0;
    int          cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    function automatic logic [6:0] bitrev7(input logic [6:0] value);
        logic [6:0] reversed;
        for (int bit_index = 0; bit_index < 7; bit_index++) begin
            reversed[bit_index] = value[6 - bit_index];
        end
        return reversed;
    endfunction

    // Ring with two cycles of read latency, poisoned outside reads

    int          ring_job = 0;
    logic [31:0] ring_stage;

    always @(posedge clk) begin
        ring_stage <= ring_rd_en ? ring_image[ring_job * 512 + int'(ring_rd_addr)] : 32'hdead_beef;
        ring_rd_data <= ring_stage;
    end

    // Transform monitor, sampled at the falling edge

    int reads_seen = 0;
    int first_read_cycle = 0;
    int last_write_cycle = 0;
    int writes_seen = 0;
    int transforms_done = 0;
    int back_to_back = 0;
    int cycles_min = 1 << 30;
    int cycles_max = 0;
    int bank_writes;
    int done_queue [$];
    int started_queue [$];
    int finished_job;

    assign bank_writes = int'(dut.g_bank[0].u_bank.write_enable) + int'(dut.g_bank[1].u_bank.write_enable)
                       + int'(dut.g_bank[2].u_bank.write_enable) + int'(dut.g_bank[3].u_bank.write_enable);

    always @(negedge clk) begin
        if (rst_n && ring_rd_en) begin
            logic [8:0] expected_address;
            expected_address = 9'(job_word[ring_job][8:0] + {2'b00, bitrev7(7'(reads_seen))});
            if (reads_seen == 0) begin
                first_read_cycle = cycle;
            end
            if (cycle != first_read_cycle + reads_seen) begin
                $error("job %0d: ring read %0d is not in consecutive cycles", ring_job, reads_seen);
                errors++;
            end
            if (ring_rd_addr != expected_address) begin
                $error("job %0d: ring read %0d at %0d, expected %0d", ring_job, reads_seen, ring_rd_addr,
                       expected_address);
                errors++;
            end
            if (!bin_rd_ready) begin
                $error("job %0d: bin port not ready while loading", ring_job);
                errors++;
            end
            reads_seen++;
        end
        if (checking && !busy && !bin_rd_ready) begin
            $error("bin port not ready while idle");
            errors++;
        end
        if (bank_writes != 0) begin
            writes_seen += bank_writes;
            last_write_cycle = cycle;
        end
        if (done && start) begin
            back_to_back++;
        end
        if (done) begin
            int measured;
            measured = cycle - first_read_cycle;
            finished_job = started_queue.pop_front();
            $display("job %0d: transform cycles %0d", finished_job, cycles);
            if (busy) begin
                $error("job %0d: busy still high at done", finished_job);
                errors++;
            end
            if (reads_seen != 128 || writes_seen != WRITES_PER_TRANSFORM) begin
                $error("job %0d: %0d ring reads and %0d bank writes", finished_job, reads_seen, writes_seen);
                errors++;
            end
            if (last_write_cycle != cycle - 1) begin
                $error("job %0d: last write in cycle %0d, done in %0d", finished_job, last_write_cycle, cycle);
                errors++;
            end
            if (int'(cycles) != measured) begin
                $error("job %0d: cycles reads %0d, measured %0d", finished_job, cycles, measured);
                errors++;
            end
            if (int'(cycles) > CYCLE_LIMIT) begin
                $error("job %0d: %0d cycles, more than %0d", finished_job, cycles, CYCLE_LIMIT);
                errors++;
            end
            cycles_min = (int'(cycles) < cycles_min) ? int'(cycles) : cycles_min;
            cycles_max = (int'(cycles) > cycles_max) ? int'(cycles) : cycles_max;
            done_queue.push_back(finished_job);
            transforms_done++;
            reads_seen = 0;
            writes_seen = 0;
        end
    end

    // Bin reader, in a scrambled order and with gaps, overlapping the next load

    int   bins_compared = 0;
    int   bins_during_load = 0;
    int   bin_step = 0;
    logic [1:0]      check_valid = 2'b00;
    int              check_job [2];
    logic [6:0]      check_index [2];

    always @(negedge clk) begin
        if (check_valid[1]) begin
            if (bin_rd_data !== expected[check_job[1] * 128 + int'(check_index[1])]) begin
                $error("job %0d bin %0d: %08x, expected %08x", check_job[1], check_index[1], bin_rd_data,
                       expected[check_job[1] * 128 + int'(check_index[1])]);
                errors++;
            end
            bins_compared++;
        end
        check_valid[1] = check_valid[0];
        check_job[1] = check_job[0];
        check_index[1] = check_index[0];
        check_valid[0] = 1'b0;

        // The request driven now is taken at the next rising edge when ready is high now
        if (done_queue.size() != 0 && ($urandom_range(3) != 0)) begin
            logic [6:0] index;
            index = 7'((bin_step * 37 + done_queue[0]) % 128);
            bin_rd_en <= 1'b1;
            bin_rd_buf <= job_word[done_queue[0]][14:12];
            bin_rd_idx <= index;
            if (bin_rd_ready) begin
                check_valid[0] = 1'b1;
                check_job[0] = done_queue[0];
                check_index[0] = index;
                if (ring_rd_en) begin
                    bins_during_load++;
                end
                bin_step++;
                if (bin_step == 128) begin
                    bin_step = 0;
                    void'(done_queue.pop_front());
                end
            end
        end else begin
            bin_rd_en <= 1'b0;
            bin_rd_buf <= 3'($urandom_range(7));
            bin_rd_idx <= 7'($urandom_range(127));
        end
    end

    // Jobs

    string directory;

    initial begin
        if (!$value$plusargs("cases=%s", directory)) begin
            $fatal(1, "no +cases=DIR given");
        end
        $readmemh({directory, "/count.hex"}, count_word);
        jobs = int'(count_word[0]);
        if (jobs < 1 || jobs > MAX_JOBS) begin
            $fatal(1, "case count %0d out of range", jobs);
        end
        $readmemh({directory, "/jobs.hex"}, job_word, 0, jobs - 1);
        $readmemh({directory, "/ring.hex"}, ring_image, 0, jobs * 512 - 1);
        $readmemh({directory, "/expected.hex"}, expected, 0, jobs * 128 - 1);

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        checking = 1'b1;
        @(negedge clk);

        for (int job = 0; job < jobs; job++) begin
            do begin
                @(negedge clk);
            end while (busy || done_queue.size() >= PENDING_LIMIT);
            repeat (int'(job_word[job][23:16])) @(negedge clk);
            start = 1'b1;
            start_addr = job_word[job][8:0];
            buf_sel = job_word[job][14:12];
            ring_job = job;
            started_queue.push_back(job);
            @(negedge clk);
            start = 1'b0;
        end

        while (transforms_done < jobs || done_queue.size() != 0 || check_valid != 2'b00) begin
            @(negedge clk);
        end
        repeat (4) @(negedge clk);

        $display("transforms %0d (%0d started in the done cycle), cycles %0d to %0d, bins compared %0d, bin reads during loads %0d",
                 transforms_done, back_to_back, cycles_min, cycles_max, bins_compared, bins_during_load);
        if (bins_compared != jobs * 128) begin
            $error("compared %0d bins of %0d", bins_compared, jobs * 128);
            errors++;
        end
        if (back_to_back == 0) begin
            $error("no transform started in the done cycle of the one before");
            errors++;
        end
        if (bins_during_load == 0) begin
            $error("no bin read overlapped a load");
            errors++;
        end
        if (errors != 0) begin
            $fatal(1, "FAIL with %0d errors", errors);
        end
        $display("PASS");
        $finish;
    end

    initial begin
        #(8.68 * 200000);
        $fatal(1, "timeout");
    end

endmodule
