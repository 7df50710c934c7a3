`timescale 1ns/1ps

module salzburg_de_tb;

    localparam logic [11:0] ID_ADDRESS = 12'h000;
    localparam logic [11:0] STATUS_ADDRESS = 12'h004;
    localparam logic [11:0] THETA_ADDRESS = 12'h008;
    localparam logic [11:0] GAIN_ADDRESS = 12'h00C;
    localparam logic [11:0] THRESHOLD_ADDRESS = 12'h010;
    localparam logic [11:0] LIMIT_ADDRESS = 12'h014;
    localparam logic [11:0] FLOOR_ADDRESS = 12'h018;
    localparam logic [11:0] TAP_ADDR_ADDRESS = 12'h020;
    localparam logic [11:0] TAP_LO_ADDRESS = 12'h024;
    localparam logic [11:0] TAP_HI_ADDRESS = 12'h028;
    localparam logic [11:0] LINES_ADDRESS = 12'h02C;

    localparam int TAPS_RELOAD = 0;
    localparam int LINE_ERROR = 1;
    localparam int NO_REFERENCE = 2;
    localparam int BIST_ACTIVE = 3;
    localparam int BUSY = 4;

    localparam int MAX_BEATS = 8192;
    localparam int MAX_RESULTS = 4096;
    localparam int MAX_LINES = 512;
    localparam int APB_TIMEOUT = 500;
    localparam real PCLK_PERIOD = 20.0;

    localparam int READY_ALWAYS = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_MANUAL = 2;

    // run settings
    real period_ns = 6.25;
    string test_name = "workload";
    string case_folder = "tests/cases";
    int seed = 1;
    real watchdog_us = 300.0;
    bit configured = 1'b0;
    int failures = 0;
    int engines = 0;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic [63:0] sample_tdata = '0;
    logic sample_tvalid = 1'b0;
    logic sample_tlast = 1'b0;
    logic sample_tuser = 1'b0;
    wire sample_tready;
    wire [31:0] result_tdata;
    wire result_tvalid;
    wire result_tlast;
    logic result_tready = 1'b0;
    logic pclk = 1'b0;
    logic preset_n = 1'b0;
    logic [11:0] apb_addr = '0;
    logic apb_sel = 1'b0;
    logic apb_enable = 1'b0;
    logic apb_write = 1'b0;
    logic [31:0] apb_wdata = '0;
    wire [31:0] apb_rdata;
    wire apb_ready;
    wire apb_slverr;
    logic bist_enable = 1'b0;
    logic [3:0] bist_select = '0;
    logic [7:0] bist_addr = '0;
    logic [63:0] bist_wdata = '0;
    logic [63:0] bist_mask = '0;
    logic bist_write = 1'b0;
    logic bist_read = 1'b0;
    wire [63:0] bist_rdata;
    logic [255:0] pass_in_data = '0;
    logic pass_in_valid = 1'b0;
    wire [255:0] pass_out_data;
    wire pass_out_valid;
    logic scan_en = 1'b0;
    logic test_mode = 1'b0;
    logic [15:0] scan_in = '0;
    wire [15:0] scan_out;

    salzburg_de dut (
        .clk(clk),
        .rst_n(rst_n),
        .sample_tdata(sample_tdata),
        .sample_tvalid(sample_tvalid),
        .sample_tlast(sample_tlast),
        .sample_tuser(sample_tuser),
        .sample_tready(sample_tready),
        .result_tdata(result_tdata),
        .result_tvalid(result_tvalid),
        .result_tlast(result_tlast),
        .result_tready(result_tready),
        .pclk(pclk),
        .preset_n(preset_n),
        .apb_addr(apb_addr),
        .apb_sel(apb_sel),
        .apb_enable(apb_enable),
        .apb_write(apb_write),
        .apb_wdata(apb_wdata),
        .apb_rdata(apb_rdata),
        .apb_ready(apb_ready),
        .apb_slverr(apb_slverr),
        .bist_enable(bist_enable),
        .bist_select(bist_select),
        .bist_addr(bist_addr),
        .bist_wdata(bist_wdata),
        .bist_mask(bist_mask),
        .bist_write(bist_write),
        .bist_read(bist_read),
        .bist_rdata(bist_rdata),
        .pass_in_data(pass_in_data),
        .pass_in_valid(pass_in_valid),
        .pass_out_data(pass_out_data),
        .pass_out_valid(pass_out_valid),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // clocks
    initial begin
        wait (configured);
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // pclk is started off the clk grid, since the two clocks are asynchronous
    initial begin
        wait (configured);
        #2.3;
        forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
    end

    int cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(input string message);
        failures++;
        $display("BENCH FAIL %s: %s (at %0t)", test_name, message, $time);
        $error("%s", message);
    endtask

    // xorshift generator, which works on a copy because Verilator loses an inout argument updated in place
    function automatic logic [31:0] draw(inout logic [63:0] state);
        logic [63:0] next;
        next = state;
        next = next ^ (next << 13);
        next = next ^ (next >> 7);
        next = next ^ (next << 17);
        state = next;
        return next[63:32];
    endfunction

    logic [63:0] test_random = 64'h0;
    logic [63:0] source_random = 64'h0;
    logic [63:0] ready_random = 64'h0;
    logic [63:0] pass_random = 64'h0;

    function automatic string describe(input logic [31:0] beat);
        return $sformatf("%08h (tag %0d window %0d passes %0d converged %0d low %0d lag %0d)", beat, beat[31:24],
                         beat[18:16], beat[21:19], beat[22], beat[23], $signed(beat[15:0]));
    endfunction

    // the test steps a quarter period after the rising edge, clear of the drivers on the falling edge
    task automatic next_cycle();
        @(posedge clk);
        #(period_ns / 4.0);
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) next_cycle();
    endtask

    task automatic next_pclk();
        @(posedge pclk);
        #(PCLK_PERIOD / 4.0);
    endtask

    // core reset window
    bit monitors_on = 1'b0;
    int edges_since_release = 0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            edges_since_release <= 0;
        else if (edges_since_release < 3)
            edges_since_release <= edges_since_release + 1;
    end

    task automatic check_quiet(input string moment);
        if (sample_tready !== 1'b0)
            fail($sformatf("sample_tready is %b %s", sample_tready, moment));
        if (result_tvalid !== 1'b0)
            fail($sformatf("result_tvalid is %b %s", result_tvalid, moment));
    endtask

    always @(posedge clk) begin
        if (monitors_on && edges_since_release < 2)
            check_quiet("before the core reset is released");
    end

    always @(negedge clk) begin
        if (monitors_on && edges_since_release < 2)
            check_quiet("before the core reset is released");
    end

    always @(negedge rst_n) begin
        if (monitors_on) begin
            #0.2;
            check_quiet("0.2 ns after rst_n fell");
        end
    end

    // pass-through stimulus and check
    logic pass_history_valid [0:1];
    logic [255:0] pass_history_data [0:1];
    int pass_history_depth = 0;
    int pass_checked = 0;
    int pass_valid_checked = 0;

    always @(negedge clk) begin
        logic [31:0] chance;
        chance = draw(pass_random);
        if (chance[2:0] == 3'd0)
            pass_in_valid = ~pass_in_valid;
        for (int word = 0; word < 8; word++)
            pass_in_data[32 * word +: 32] = draw(pass_random);
    end

    always @(posedge clk) begin
        if (pass_history_depth >= 2) begin
            if (pass_out_valid !== pass_history_valid[1])
                fail($sformatf("pass_out_valid is %b, pass_in_valid two edges before was %b", pass_out_valid,
                               pass_history_valid[1]));
            else if (pass_history_valid[1] && pass_out_data !== pass_history_data[1])
                fail($sformatf("pass_out_data is %h, pass_in_data two edges before was %h", pass_out_data,
                               pass_history_data[1]));
            pass_checked++;
            if (pass_history_valid[1])
                pass_valid_checked++;
        end
        pass_history_valid[1] = pass_history_valid[0];
        pass_history_data[1] = pass_history_data[0];
        pass_history_valid[0] = pass_in_valid;
        pass_history_data[0] = pass_in_data;
        if (pass_history_depth < 2)
            pass_history_depth++;
    end

    // APB response between accesses and in wait states
    // a refusal during a core reset is decided as the access starts, so only an access that ends without an error is
    // held to its wait states
    bit apb_previous_known = 1'b0;
    logic [31:0] apb_previous_rdata = '0;
    string apb_early_response = "";
    int apb_idle_checked = 0;
    int apb_accesses_checked = 0;

    always @(posedge pclk) begin
        if (!monitors_on || !preset_n) begin
            apb_early_response = "";
        end else if (apb_previous_known) begin
            if (apb_sel !== 1'b1) begin
                if (apb_slverr !== 1'b0)
                    fail($sformatf("apb_slverr is %b between accesses", apb_slverr));
                if (apb_rdata !== apb_previous_rdata)
                    fail($sformatf("apb_rdata changed from %08h to %08h between accesses", apb_previous_rdata,
                                   apb_rdata));
                apb_idle_checked++;
            end else if (apb_ready !== 1'b1) begin
                if (apb_early_response == "" && apb_slverr !== 1'b0)
                    apb_early_response = $sformatf("apb_slverr %b at %0t", apb_slverr, $time);
                else if (apb_early_response == "" && apb_rdata !== apb_previous_rdata)
                    apb_early_response = $sformatf("apb_rdata %08h, not %08h, at %0t", apb_rdata,
                                                   apb_previous_rdata, $time);
            end else begin
                if (apb_slverr === 1'b0 && apb_early_response != "")
                    fail($sformatf("APB access to %03h ended without an error but showed %s, before apb_ready",
                                   apb_addr, apb_early_response));
                apb_early_response = "";
                apb_accesses_checked++;
            end
        end
        apb_previous_known = monitors_on && preset_n;
        apb_previous_rdata = apb_rdata;
    end

    realtime apb_end_time = 0.0;

    always @(posedge pclk) begin
        if (apb_sel === 1'b1 && apb_enable === 1'b1 && apb_ready === 1'b1)
            apb_end_time = $realtime;
    end

    // sample source
    logic [67:0] source_beats [0:MAX_BEATS-1];
    int source_next = 0;
    int source_end = 0;
    int source_limit = MAX_BEATS;
    bit source_gaps = 1'b0;
    bit sample_taken = 1'b0;
    bit sample_blocked = 1'b0;
    string blocked_reason = "";

    always @(posedge clk) begin
        sample_taken = sample_tvalid && sample_tready === 1'b1;
        if (monitors_on && sample_blocked && sample_tready !== 1'b0)
            fail($sformatf("sample_tready is %b %s", sample_tready, blocked_reason));
        if (sample_taken)
            source_next++;
    end

    int last_beat_cycle = 0;
    int taken_cycle = 0;

    always @(posedge clk) begin
        if (sample_tvalid && sample_tready === 1'b1) begin
            taken_cycle = cycle + 1;
            if (sample_tlast)
                last_beat_cycle = cycle + 1;
        end
    end

    // a beat once presented is held until it is taken
    always @(negedge clk) begin
        logic [31:0] chance;
        chance = draw(source_random);
        if (!rst_n)
            sample_tvalid = 1'b0;
        else if (!sample_tvalid || sample_taken) begin
            sample_tvalid = source_next < source_end && source_next < source_limit &&
                            !(source_gaps && chance[1:0] == 2'd0);
            if (sample_tvalid)
                {sample_tuser, sample_tlast, sample_tdata} = source_beats[source_next][65:0];
        end
    end

    // result receiver
    int ready_mode = READY_ALWAYS;
    int stall_left = 0;
    int stall_cycles = 0;

    always @(negedge clk) begin
        logic [31:0] chance;
        chance = draw(ready_random);
        if (ready_mode == READY_ALWAYS)
            result_tready = 1'b1;
        else if (ready_mode == READY_RANDOM) begin
            if (stall_left > 0) begin
                stall_left--;
                result_tready = 1'b0;
            end else if (chance[8:0] == 9'd0) begin
                stall_left = 150 + chance[18:10];
                result_tready = 1'b0;
            end else
                result_tready = chance[31];
            if (!result_tready)
                stall_cycles++;
        end
    end

    logic [31:0] expected_results [0:MAX_RESULTS-1];
    int expected_total = 0;
    int received_total = 0;
    int lines_received = 0;
    int line_end_cycle [0:MAX_LINES-1];
    bit check_quarter = 1'b0;
    bit check_blanked = 1'b0;
    logic [15:0] previous_lag = '0;

    // the line under watch at BIST entry, checked beat by beat for its windows and tag
    bit line_watched = 1'b0;
    string line_name = "";
    int line_tag = 0;
    logic [32:0] line_beats [$];

    function automatic string line_windows();
        string text;
        text = "";
        foreach (line_beats[index]) begin
            text = {text, $sformatf(" %0d", line_beats[index][18:16])};
            if (line_beats[index][21:19] == 3'd0)
                text = {text, "c"};
            if (line_beats[index][32])
                text = {text, "l"};
        end
        return text;
    endfunction

    task automatic watch_line_beat(input logic [31:0] beat, input logic last);
        int index;
        index = line_beats.size();
        if (index >= 8)
            fail($sformatf("%s: %s taken after windows%s, a line has eight results", line_name, describe(beat),
                           line_windows()));
        else if (beat[18:16] != index[2:0])
            fail($sformatf("%s: window %0d taken after windows%s, expected window %0d", line_name, beat[18:16],
                           line_windows(), index));
        else if (last !== (index == 7))
            fail($sformatf("%s: result_tlast is %b on window %0d", line_name, last, index));
        else if (beat[31:24] != line_tag[7:0])
            fail($sformatf("%s: window %0d has tag %0d, expected %0d", line_name, index, beat[31:24], line_tag));
        line_beats.push_back({last, beat});
    endtask

    task automatic take_result(input logic [31:0] beat, input logic last);
        if (line_watched)
            watch_line_beat(beat, last);
        if (received_total >= expected_total)
            fail($sformatf("unexpected result %s", describe(beat)));
        else if (beat !== expected_results[received_total])
            fail($sformatf("result %0d is %s, expected %s", received_total, describe(beat),
                           describe(expected_results[received_total])));
        if (last !== (beat[18:16] == 3'd7))
            fail($sformatf("result_tlast is %b on %s", last, describe(beat)));
        if (check_quarter && ($signed(beat[15:0]) < 254 || $signed(beat[15:0]) > 258 || !beat[22]))
            fail($sformatf("a +0.25 sample delay gave %s, expected lag 256 +-2 and converged", describe(beat)));
        if (check_blanked && beat[18:16] == 3'd3 && (!beat[23] || beat[22] || beat[21:19] != 3'd1 ||
                                                     beat[15:0] != previous_lag))
            fail($sformatf("the blanked window gave %s, expected low, not converged, one pass and lag %0d",
                           describe(beat), $signed(previous_lag)));
        previous_lag = beat[15:0];
        if (last && lines_received < MAX_LINES) begin
            line_end_cycle[lines_received] = cycle;
            lines_received++;
        end
        received_total++;
    endtask

    always @(posedge clk) begin
        if (monitors_on && edges_since_release >= 2 && result_tvalid === 1'b1 && result_tready === 1'b1)
            take_result(result_tdata, result_tlast);
    end

    // AXI4-Stream rules on the result port, which a core reset suspends
    logic stalled_valid = 1'b0;
    logic stalled_last = 1'b0;
    logic [31:0] stalled_data = '0;

    always @(posedge clk) begin
        if (monitors_on && edges_since_release >= 2 && stalled_valid) begin
            if (result_tvalid !== 1'b1)
                fail($sformatf("result_tvalid fell before %s was taken", describe(stalled_data)));
            else if (result_tdata !== stalled_data || result_tlast !== stalled_last)
                fail($sformatf("result beat changed from %s to %s while stalled", describe(stalled_data),
                               describe(result_tdata)));
        end
        stalled_valid = rst_n && result_tvalid === 1'b1 && result_tready !== 1'b1;
        stalled_data = result_tdata;
        stalled_last = result_tlast;
    end

    // BIST model. A read sampled at edge E0 puts its word on bist_rdata just after E3, where the check at E4 sees it,
    // and the previous word must hold until then.
    logic [63:0] sram_shadow [0:15][0:255];
    bit sram_known [0:15][0:255];
    bit bist_performed = 1'b0;
    bit bist_checking = 1'b0;
    bit bist_pipe_valid [0:2];
    bit bist_pipe_known [0:2];
    logic [63:0] bist_pipe_data [0:2];
    string bist_pipe_name [0:2];
    logic [63:0] bist_expected = '0;
    bit bist_expected_known = 1'b0;
    string bist_expected_name = "";
    int bist_reads = 0;
    int bist_writes = 0;

    function automatic int sram_words(input int select);
        return select % 3 == 2 ? 64 : 256;
    endfunction

    function automatic logic [63:0] sram_width_mask(input int select);
        return select % 3 == 2 ? {64{1'b1}} : {32'h0, {32{1'b1}}};
    endfunction

    always @(posedge clk) begin
        int select;
        int address;
        if (bist_checking && bist_expected_known && bist_rdata !== bist_expected)
            fail($sformatf("bist_rdata is %h, expected %h from %s", bist_rdata, bist_expected, bist_expected_name));
        if (!bist_checking)
            bist_expected_known = 1'b0;
        if (bist_pipe_valid[2]) begin
            bist_expected = bist_pipe_data[2];
            bist_expected_known = bist_pipe_known[2];
            bist_expected_name = bist_pipe_name[2];
        end
        for (int stage = 2; stage > 0; stage--) begin
            bist_pipe_valid[stage] = bist_pipe_valid[stage - 1];
            bist_pipe_known[stage] = bist_pipe_known[stage - 1];
            bist_pipe_data[stage] = bist_pipe_data[stage - 1];
            bist_pipe_name[stage] = bist_pipe_name[stage - 1];
        end
        bist_pipe_valid[0] = 1'b0;
        if (bist_performed && bist_enable) begin
            select = bist_select;
            address = select % 3 == 2 ? bist_addr[5:0] : bist_addr;
            if (bist_read) begin
                bist_pipe_valid[0] = 1'b1;
                bist_pipe_name[0] = $sformatf("select %0d address %0d read at %0t", select, address, $time);
                if (select >= 3 * engines) begin
                    bist_pipe_known[0] = 1'b1;
                    bist_pipe_data[0] = '0;
                end else begin
                    bist_pipe_known[0] = sram_known[select][address];
                    bist_pipe_data[0] = sram_shadow[select][address] & sram_width_mask(select);
                end
                bist_reads++;
            end else if (bist_write) begin
                if (select < 3 * engines) begin
                    sram_shadow[select][address] = (sram_shadow[select][address] & ~bist_mask) | (bist_wdata & bist_mask);
                    if (&(bist_mask | ~sram_width_mask(select)))
                        sram_known[select][address] = 1'b1;
                end
                bist_writes++;
            end
        end
    end

    // watchdog
    initial begin
        wait (configured);
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: the run did not end within %0.0f us", watchdog_us));
        $finish;
    end

    function automatic string access_kind(input bit write);
        if (write)
            return "write";
        return "read";
    endfunction

    // APB master, driving a quarter period after the rising edge of pclk. An access is abandoned when preset_n falls.
    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data, input bit immediate,
                                output logic [31:0] read_data, output bit error, output bit ended);
        int waited;
        read_data = '0;
        error = 1'b0;
        ended = 1'b0;
        waited = 0;
        if (!immediate)
            next_pclk();
        apb_sel = 1'b1;
        apb_enable = 1'b0;
        apb_write = write;
        apb_addr = address;
        apb_wdata = data;
        next_pclk();
        if (preset_n) begin
            apb_enable = 1'b1;
            #1;
            while (preset_n) begin
                if (apb_ready === 1'b1) begin
                    read_data = apb_rdata;
                    error = apb_slverr === 1'b1;
                    if (apb_slverr !== 1'b0 && apb_slverr !== 1'b1)
                        fail($sformatf("apb_slverr is %b at the end of an access", apb_slverr));
                    ended = 1'b1;
                    break;
                end
                waited++;
                if (waited > APB_TIMEOUT) begin
                    fail($sformatf("APB %s of %03h did not end within %0d pclk cycles", access_kind(write), address,
                                   APB_TIMEOUT));
                    break;
                end
                @(posedge pclk or negedge preset_n);
                if (preset_n)
                    #(PCLK_PERIOD / 4.0 + 1.0);
            end
        end
        if (ended)
            next_pclk();
        apb_sel = 1'b0;
        apb_enable = 1'b0;
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] value);
        logic [31:0] unused;
        bit error;
        bit ended;
        apb_transfer(1'b1, address, value, 1'b0, unused, error, ended);
        if (error)
            fail($sformatf("APB write of %08h to %03h ended with apb_slverr", value, address));
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] value);
        bit error;
        bit ended;
        apb_transfer(1'b0, address, 32'h0, 1'b0, value, error, ended);
        if (error)
            fail($sformatf("APB read of %03h ended with apb_slverr", address));
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
        logic [31:0] value;
        read_register(address, value);
        if (value !== expected)
            fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, value, expected));
    endtask

    task automatic expect_refused(input bit write, input logic [11:0] address, input logic [31:0] value,
                                  input string what);
        logic [31:0] read_data;
        bit error;
        bit ended;
        apb_transfer(write, address, value, 1'b0, read_data, error, ended);
        if (!error)
            fail($sformatf("%s: APB %s of %03h did not end with apb_slverr", what, access_kind(write), address));
        else if (!write && read_data !== 32'h0)
            fail($sformatf("%s: refused read of %03h returned %08h, not 0", what, address, read_data));
    endtask

    // waits for the pclk side to see a core reset released
    task automatic wait_apb_ready_after_reset();
        repeat (8) next_pclk();
    endtask

    logic [31:0] identity = '0;

    task automatic read_identity();
        logic [31:0] value;
        read_register(ID_ADDRESS, value);
        if (value[31:8] !== 24'h5DE001)
            fail($sformatf("ID reads %08h, expected 5de001NN", value));
        if (engines == 0) begin
            identity = value;
            engines = value[7:0];
            $display("ID %08h: %0d engines", value, engines);
            if (engines < 1 || engines > 5)
                fail($sformatf("ID gives %0d engines, more than the BIST selects can address", engines));
        end else if (value[7:0] != engines)
            fail($sformatf("ID changed to %08h", value));
    endtask

    // test vectors
    logic [63:0] tap_words [0:63];
    logic [67:0] case_beats [0:MAX_BEATS-1];
    logic [31:0] case_results [0:MAX_RESULTS-1];
    logic [15:0] case_config [0:4];
    logic [31:0] case_size [0:1];
    int case_beat_count = 0;
    int case_result_count = 0;
    string case_name = "";

    function automatic bit file_exists(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0)
            return 1'b0;
        $fclose(handle);
        return 1'b1;
    endfunction

    task automatic require_file(input string path);
        if (!file_exists(path)) begin
            fail($sformatf("test vector file %s is missing", path));
            $finish;
        end
    endtask

    task automatic load_tap_file();
        string path;
        path = {case_folder, "/taps.hex"};
        require_file(path);
        $readmemh(path, tap_words);
    endtask

    task automatic load_case(input string name);
        string stem;
        stem = {case_folder, "/", name};
        require_file({stem, ".size.hex"});
        require_file({stem, ".cfg.hex"});
        require_file({stem, ".beats.hex"});
        require_file({stem, ".results.hex"});
        $readmemh({stem, ".size.hex"}, case_size);
        $readmemh({stem, ".cfg.hex"}, case_config);
        case_beat_count = case_size[0];
        case_result_count = case_size[1];
        if (case_beat_count < 1 || case_beat_count > MAX_BEATS || case_result_count > MAX_RESULTS) begin
            fail($sformatf("case %s gives %0d beats and %0d results", name, case_beat_count, case_result_count));
            $finish;
        end
        $readmemh({stem, ".beats.hex"}, case_beats, 0, case_beat_count - 1);
        if (case_result_count > 0)
            $readmemh({stem, ".results.hex"}, case_results, 0, case_result_count - 1);
        case_name = name;
        $display("case %s: %0d beats, %0d results", name, case_beat_count, case_result_count);
    endtask

    // streams the loaded case, or its first line_limit lines of 64 beats, and expects its results with shifted tags
    task automatic stream_case(input int tag_offset, input int line_limit);
        int beats;
        int results;
        logic [31:0] expected;
        beats = case_beat_count;
        results = case_result_count;
        if (line_limit > 0) begin
            beats = 64 * line_limit;
            results = 0;
            for (int line = 0; line < line_limit; line++)
                if (!case_beats[64 * line][65])
                    results += 8;
        end
        for (int beat = 0; beat < beats; beat++)
            source_beats[beat] = case_beats[beat];
        for (int result = 0; result < results; result++) begin
            expected = case_results[result];
            expected[31:24] = expected[31:24] + tag_offset[7:0];
            expected_results[expected_total + result] = expected;
        end
        expected_total += results;
        source_limit = MAX_BEATS;
        source_next = 0;
        source_end = beats;
    endtask

    task automatic wait_source(input int timeout_cycles);
        int waited;
        waited = 0;
        while (source_next < source_end) begin
            next_cycle();
            if (++waited > timeout_cycles) begin
                fail($sformatf("case %s: %0d of %0d beats accepted after %0d cycles", case_name, source_next,
                               source_end, timeout_cycles));
                return;
            end
        end
    endtask

    task automatic wait_results(input int count, input int timeout_cycles);
        int waited;
        waited = 0;
        while (received_total < count) begin
            next_cycle();
            if (++waited > timeout_cycles) begin
                fail($sformatf("case %s: %0d of %0d results after %0d cycles", case_name, received_total, count,
                               timeout_cycles));
                return;
            end
        end
    endtask

    task automatic wait_all_results(input int timeout_cycles);
        wait_results(expected_total, timeout_cycles);
        wait_cycles(200);
    endtask

    // resets and set-up
    task automatic begin_core_reset();
        rst_n = 1'b0;
        sample_blocked = 1'b1;
        blocked_reason = "after a core reset, with the taps not yet reloaded";
        expected_total = received_total;
        source_end = source_next;
    endtask

    task automatic core_reset(input real low_ns);
        begin_core_reset();
        #(low_ns);
        rst_n = 1'b1;
        wait_apb_ready_after_reset();
    endtask

    task automatic initial_reset();
        rst_n = 1'b0;
        preset_n = 1'b0;
        sample_blocked = 1'b1;
        blocked_reason = "after a core reset, with the taps not yet reloaded";
        repeat (4) @(posedge clk);
        monitors_on = 1'b1;
        next_pclk();
        preset_n = 1'b1;
        #(3.1 * period_ns);
        rst_n = 1'b1;
        wait_apb_ready_after_reset();
    endtask

    task automatic configure();
        write_register(THETA_ADDRESS, {16'h0, case_config[0]});
        write_register(GAIN_ADDRESS, {16'h0, case_config[1]});
        write_register(THRESHOLD_ADDRESS, {16'h0, case_config[2]});
        write_register(LIMIT_ADDRESS, {16'h0, case_config[3]});
        write_register(FLOOR_ADDRESS, {16'h0, case_config[4]});
    endtask

    task automatic expect_configuration(input string what);
        expect_register(THETA_ADDRESS, {16'h0, case_config[0]}, what);
        expect_register(GAIN_ADDRESS, {16'h0, case_config[1]}, what);
        expect_register(THRESHOLD_ADDRESS, {16'h0, case_config[2]}, what);
        expect_register(LIMIT_ADDRESS, {17'h0, case_config[3][14:0]}, what);
        expect_register(FLOOR_ADDRESS, {26'h0, case_config[4][5:0]}, what);
    endtask

    // loads tap_words from phase 0. The sample port may open with the write of phase 63.
    task automatic load_taps();
        write_register(TAP_ADDR_ADDRESS, 32'h0);
        for (int phase = 0; phase < 64; phase++) begin
            write_register(TAP_LO_ADDRESS, tap_words[phase][31:0]);
            if (phase == 63)
                sample_blocked = 1'b0;
            write_register(TAP_HI_ADDRESS, tap_words[phase][63:32]);
        end
    endtask

    task automatic prepare(input string name);
        core_reset(4.6 * period_ns);
        read_identity();
        load_case(name);
        configure();
        load_taps();
    endtask

    // steady state: line ends of one engine, from its second line to its last, so start-up and the tail drop out
    function automatic real cycles_per_estimate(input int first_line, input int line_count);
        int from_line;
        int to_line;
        from_line = first_line + engines;
        to_line = from_line + ((line_count - 1 - engines) / engines) * engines;
        if (to_line <= from_line)
            return 0.0;
        return real'(line_end_cycle[to_line] - line_end_cycle[from_line]) / real'(8 * (to_line - from_line));
    endfunction

    task automatic expect_status(input logic [31:0] expected, input string what);
        expect_register(STATUS_ADDRESS, expected, what);
    endtask

    task automatic expect_lines(input int dropped, input int accepted, input string what);
        expect_register(LINES_ADDRESS, {dropped[15:0], accepted[15:0]}, what);
    endtask

    // runs

    task automatic run_workload();
        logic [31:0] status;
        real measured;
        int first_line;
        load_tap_file();
        prepare("workload");
        first_line = lines_received;
        stream_case(0, 0);
        wait_source(40000);
        read_register(STATUS_ADDRESS, status);
        if (!status[BUSY])
            fail($sformatf("STATUS reads %08h with results outstanding, busy expected", status));
        wait_all_results(40000);
        expect_status(32'h0, "after the workload");
        expect_lines(0, case_result_count / 8, "after the workload");
        measured = cycles_per_estimate(first_line, lines_received - first_line);
        if (measured == 0.0)
            fail($sformatf("%0d lines are too few to measure %0d engines", lines_received - first_line, engines));
        $display("workload: %0d results in %0d lines, steady state from line %0d", received_total,
                 lines_received - first_line, engines);
        $display("FIGURE cycles_per_estimate %0.2f", measured);
        $display("FIGURE engines %0d", engines);
        if (measured * engines > 160.0)
            fail($sformatf("%0.2f cycles per estimate with %0d engines is over 160 cycles a window", measured,
                           engines));
    endtask

    task automatic run_mixed();
        int passes [1:4];
        int first_line;
        int kinds;
        load_tap_file();
        prepare("mixed");
        foreach (passes[count])
            passes[count] = 0;
        for (int result = 0; result < case_result_count; result++)
            if (case_results[result][21:19] >= 1 && case_results[result][21:19] <= 4)
                passes[case_results[result][21:19]]++;
        kinds = 0;
        foreach (passes[count])
            if (passes[count] > 0)
                kinds++;
        $display("mixed: windows of 1, 2, 3 and 4 passes: %0d %0d %0d %0d", passes[1], passes[2], passes[3],
                 passes[4]);
        if (kinds < 2)
            fail("the mixed case has windows of one pass count only");
        first_line = lines_received;
        stream_case(0, 0);
        wait_all_results(40000);
        expect_status(32'h0, "after the mixed case");
        $display("mixed: %0.2f cycles per estimate", cycles_per_estimate(first_line, lines_received - first_line));

        // clamp, floor, saturation and carrier wrap
        prepare("limits");
        stream_case(0, 0);
        wait_all_results(20000);

        // interpolation past both rails, with a correlation that only the rail values keep from cancelling
        prepare("rails");
        stream_case(0, 0);
        wait_all_results(20000);
    endtask

    // dealing turn
    int lines_dealt = 0;

    // streams the loaded case so that its tracking line i goes to engine (i + turn) % engines, after as many of its
    // own first tracking lines as the turn needs, because a line of another case would need its own reference
    task automatic stream_turned(input int turn);
        int lead;
        lead = (turn - lines_dealt % engines + engines) % engines;
        if (lead > 0) begin
            if (!case_beats[0][65])
                fail($sformatf("case %s does not begin with a reference line", case_name));
            for (int line = 1; line <= lead; line++)
                if (case_beats[64 * line][65] || !case_beats[64 * line + 63][64])
                    fail($sformatf("line %0d of case %s is not a tracking line of 64 beats", line, case_name));
            stream_case(lines_dealt, 1 + lead);
            wait_source(20000);
            lines_dealt += lead;
        end
        stream_case(lines_dealt, 0);
        wait_source(40000);
        lines_dealt += case_result_count / 8;
    endtask

    // limits and mixed on every other dealing turn, so that with the mixed run each of their lines meets every engine
    task automatic run_deal();
        string names [0:1];
        names = '{"limits", "mixed"};
        load_tap_file();
        foreach (names[index]) begin
            prepare(names[index]);
            lines_dealt = 0;
            for (int turn = 1; turn < engines; turn++)
                stream_turned(turn);
            wait_all_results(40000);
            expect_status(32'h0, $sformatf("after the %s case on every dealing turn", names[index]));
            expect_lines(0, lines_dealt, $sformatf("after the %s case on every dealing turn", names[index]));
            $display("deal: case %s with %0d lines dealt, turns 1 to %0d", names[index], lines_dealt, engines - 1);
        end
    endtask

    task automatic run_quarter();
        load_tap_file();
        prepare("quarter");
        check_quarter = 1'b1;
        stream_case(0, 0);
        wait_all_results(10000);
        check_quarter = 1'b0;

        // FLOOR 63 is above every correlation, so each window must end low in its first pass at lag 0
        expect_status(32'h0, "before FLOOR is changed");
        write_register(FLOOR_ADDRESS, 32'd63);
        stream_case(1, 0);
        for (int result = expected_total - case_result_count; result < expected_total; result++)
            expected_results[result] = {expected_results[result][31:24], 1'b1, 1'b0, 3'd1, expected_results[result][18:16],
                                        16'h0};
        wait_all_results(10000);

        // and the case's own FLOOR again
        expect_status(32'h0, "before FLOOR is restored");
        write_register(FLOOR_ADDRESS, {16'h0, case_config[4]});
        check_quarter = 1'b1;
        stream_case(2, 0);
        wait_all_results(10000);
        check_quarter = 1'b0;
        expect_lines(0, 3, "after three runs of the quarter case");

        prepare("blanked");
        check_blanked = 1'b1;
        stream_case(0, 0);
        wait_all_results(10000);
        check_blanked = 1'b0;

        // correlations under 2^17, which are not normalized
        prepare("faint");
        stream_case(0, 0);
        wait_all_results(20000);
        expect_status(32'h0, "after the faint case");
    endtask

    // abandons an APB write when preset_n falls offset_ns into its access phase, then reads ID at once after
    task automatic apb_reset_during_access(input real offset_ns);
        logic [31:0] value;
        logic [31:0] previous;
        bit error;
        bit ended;
        read_register(TAP_ADDR_ADDRESS, previous);
        fork
            apb_transfer(1'b1, TAP_ADDR_ADDRESS, 32'h0000_0215, 1'b0, value, error, ended);
            begin
                @(posedge pclk);
                @(posedge pclk);
                #(PCLK_PERIOD / 4.0 + offset_ns);
                preset_n = 1'b0;
            end
        join
        #(37.0);
        @(posedge pclk);
        #3.0;
        preset_n = 1'b1;
        apb_transfer(1'b0, ID_ADDRESS, 32'h0, 1'b1, value, error, ended);
        if (error || value[31:8] !== 24'h5DE001)
            fail($sformatf("ID read in the first pclk cycle after preset_n gave %08h, apb_slverr %b", value, error));
        read_register(TAP_ADDR_ADDRESS, value);
        if (value !== previous && value !== 32'h0000_0215)
            fail($sformatf("TAP_ADDR reads %08h after an abandoned write of 00000215 over %08h", value, previous));
        $display("preset_n %0.1f ns into the access phase: the write %s", offset_ns,
                 value === previous ? "was dropped" : "took effect");
    endtask

    // a core reset of a few ns offset_ns into the access phase of a THRESHOLD write
    task automatic core_reset_during_write(input real offset_ns);
        logic [31:0] value;
        bit error;
        bit ended;
        fork
            apb_transfer(1'b1, THRESHOLD_ADDRESS, 32'h0000_1357, 1'b0, value, error, ended);
            begin
                @(posedge pclk);
                @(posedge pclk);
                #(PCLK_PERIOD / 4.0 + offset_ns);
                begin_core_reset();
                #4.0;
                rst_n = 1'b1;
            end
        join
        if (!ended || !error)
            fail($sformatf("a THRESHOLD write cut by a core reset %0.1f ns into its access phase ended %s",
                           offset_ns, ended ? "without apb_slverr" : "never"));
        wait_apb_ready_after_reset();
        expect_register(THRESHOLD_ADDRESS, 32'h0, "read back after a short core reset during its write");
        expect_status(32'h1, "after a short core reset");
    endtask

    // an APB access whose setup phase begins at pclk edge S, with a core reset of low_ns asserted offset_ns from S
    task automatic access_across_reset(input bit write, input logic [11:0] address, input real offset_ns,
                                       input real low_ns, output logic [31:0] read_data, output bit error,
                                       output real ended_after_ns);
        realtime setup_edge;
        realtime asserted;
        bit ended;
        @(posedge pclk);
        setup_edge = $realtime + 3 * PCLK_PERIOD;
        asserted = setup_edge + offset_ns;
        fork
            begin
                repeat (2) @(posedge pclk);
                apb_transfer(write, address, 32'h0000_1234, 1'b0, read_data, error, ended);
            end
            begin
                #(asserted - $realtime);
                begin_core_reset();
                #(low_ns);
                rst_n = 1'b1;
            end
        join
        if (!ended)
            fail($sformatf("APB %s of %03h with a core reset %0.2f ns from its setup edge never ended",
                           access_kind(write), address, offset_ns));
        ended_after_ns = apb_end_time - asserted;
        wait_apb_ready_after_reset();
    endtask

    // a write refused with apb_slverr must not be performed once the core is out of reset, and one that ends
    // without the error must end within three pclk cycles of the assertion and is then undone by the reset
    task automatic short_reset_near_write(input logic [11:0] address, input logic [11:0] check_address,
                                          input real offset_ns);
        logic [31:0] value;
        bit error;
        real ended_after_ns;
        string what;
        string outcome;
        what = $sformatf("write of %03h with a 3-cycle core reset %0.2f ns from its setup edge", address, offset_ns);
        access_across_reset(1'b1, address, offset_ns, 3.0 * period_ns, value, error, ended_after_ns);
        outcome = "without an error";
        if (error)
            outcome = "with apb_slverr";
        if (!error && ended_after_ns > 3.0 * PCLK_PERIOD)
            fail($sformatf("%s ended without apb_slverr %0.2f ns after the assertion", what, ended_after_ns));
        read_register(check_address, value);
        if (value !== 32'h0)
            fail($sformatf("%s ended %s and took effect after the reset: %03h reads %08h, not its reset value 0",
                           what, outcome, check_address, value));
    endtask

    // a read ends with apb_slverr and 0, or without the error and the register, within three pclk cycles of the
    // assertion. An unmapped read always ends with apb_slverr.
    task automatic core_reset_during_read(input logic [11:0] address, input real offset_ns, input int low_cycles);
        logic [31:0] value;
        logic [31:0] expected;
        bit error;
        real ended_after_ns;
        string what;
        what = $sformatf("read of %03h with a core reset %0.2f ns after its setup edge", address, offset_ns);
        expected = identity;
        access_across_reset(1'b0, address, offset_ns, low_cycles * period_ns, value, error, ended_after_ns);
        if (address != ID_ADDRESS && !error)
            fail($sformatf("%s ended without apb_slverr on an unmapped address, read data %08h", what, value));
        else if (error && value !== 32'h0)
            fail($sformatf("%s ended with apb_slverr and read data %08h, not 0", what, value));
        else if (!error && value !== expected)
            fail($sformatf("%s ended without apb_slverr and read data %08h, not ID's %08h", what, value, expected));
        else if (!error && ended_after_ns > 3.0 * PCLK_PERIOD)
            fail($sformatf("%s ended without apb_slverr %0.2f ns after the assertion", what, ended_after_ns));
    endtask

    task automatic run_resets();
        logic [31:0] value;
        bit error;
        bit first_error;
        bit ended;
        int waited;
        load_tap_file();
        prepare("workload");
        stream_case(0, 0);
        wait_results(8, 20000);

        // APB reset alone, twice, while results stream
        apb_reset_during_access(0.0);
        apb_reset_during_access(26.0);
        expect_configuration("after preset_n");
        wait_results(received_total + 8, 20000);

        // core reset mid-line with a result waiting
        source_limit = (source_next / 64 + 1) * 64 + 32;
        waited = 0;
        while (source_next < source_limit && waited < 20000) begin
            next_cycle();
            waited++;
        end
        if (source_next != source_limit)
            fail("the source did not reach the middle of a line before the core reset");
        ready_mode = READY_MANUAL;
        result_tready = 1'b0;
        waited = 0;
        while (result_tvalid !== 1'b1 && waited < 2000) begin
            next_cycle();
            waited++;
        end
        if (result_tvalid !== 1'b1)
            fail("no result waited on the result port before the core reset");
        wait_cycles(3);
        #0.9;
        begin_core_reset();
        ready_mode = READY_ALWAYS;
        load_case("tail");
        stream_case(0, 0);
        #(4.3 * period_ns);
        @(posedge pclk);
        #3.0;
        rst_n = 1'b1;

        // first cycle after the core reset, with an APB write and the tail's first beat on the sample port
        apb_transfer(1'b1, THETA_ADDRESS, 32'h0000_1234, 1'b1, value, first_error, ended);
        $display("THETA write in the first pclk cycle after rst_n rose: apb_slverr %b", first_error);
        waited = 0;
        do begin
            apb_transfer(1'b0, STATUS_ADDRESS, 32'h0, 1'b0, value, error, ended);
            waited++;
        end while (error && waited < 20);
        if (error || value !== 32'h1)
            fail($sformatf("STATUS reads %08h, apb_slverr %b after a core reset, expected 00000001", value, error));
        expect_register(THETA_ADDRESS, first_error ? 32'h0 : 32'h1234, "THETA after a write in the first cycle");
        expect_lines(0, 0, "after a core reset");
        if (sample_tvalid !== 1'b1 || source_next != 0)
            fail("the first beat after the core reset is not waiting on the sample port");
        configure();
        load_taps();
        wait_source(20000);
        wait_all_results(20000);
        expect_status(32'h6, "after the tail of a cut line");
        expect_lines(1, 1, "after the tail of a cut line");

        // short core resets during APB writes
        core_reset_during_write(3.0);
        core_reset_during_write(27.0);

        // three-cycle core resets from two pclk cycles before a write's setup edge to just after its access phase
        for (real offset = -39.0; offset <= 26.0; offset += 1.25) begin
            short_reset_near_write(THETA_ADDRESS, THETA_ADDRESS, offset);
            short_reset_near_write(GAIN_ADDRESS, GAIN_ADDRESS, offset);
            short_reset_near_write(TAP_HI_ADDRESS, TAP_ADDR_ADDRESS, offset);
        end

        // core resets after the core has answered a read and before the bridge ends it
        for (int step = 0; step < 33; step++) begin
            core_reset_during_read(ID_ADDRESS, 40.0 + 2.5 * step, 12 + step % 9);
            core_reset_during_read(12'h01C, 40.0 + 2.5 * step, 12 + (step + 4) % 9);
        end
        read_identity();
        expect_status(32'h1, "after core resets around APB accesses");
    endtask

    task automatic run_backpressure();
        load_tap_file();
        prepare("mixed");
        ready_mode = READY_RANDOM;
        source_gaps = 1'b1;
        stream_case(0, 0);
        wait_results(16, 40000);

        // same taps again while the engines search
        load_taps();
        wait_all_results(80000);
        expect_status(32'h0, "after the mixed case under back-pressure");
        $display("backpressure: %0d results, result_tready low in %0d cycles", received_total, stall_cycles);
    endtask

    task automatic run_malformed();
        load_tap_file();
        prepare("malformed");
        stream_case(0, 0);
        wait_source(20000);
        wait_all_results(20000);
        expect_status(32'h2, "after the malformed case");
        expect_lines(2, 3, "after the malformed case");
        write_register(STATUS_ADDRESS, 32'h0);
        expect_status(32'h2, "after writing 0 to STATUS");
        write_register(STATUS_ADDRESS, 32'h2);
        expect_status(32'h0, "after clearing line_error");

        prepare("noref");
        stream_case(0, 0);
        wait_source(20000);
        wait_all_results(20000);
        expect_status(32'h4, "after the case with no reference");
        expect_lines(0, 2, "after the case with no reference");
        write_register(STATUS_ADDRESS, 32'h2);
        expect_status(32'h4, "after clearing line_error alone");
        write_register(STATUS_ADDRESS, 32'h4);
        expect_status(32'h0, "after clearing no_reference");

        prepare("tail");
        stream_case(0, 0);
        wait_source(20000);
        wait_all_results(20000);
        expect_status(32'h6, "after the tail case");
        expect_lines(1, 1, "after the tail case");
        write_register(STATUS_ADDRESS, 32'h6);
        expect_status(32'h0, "after clearing both");
    endtask

    task automatic read_back_taps(input int engine_field, input int first_phase, input int count, input int engine);
        logic [31:0] low;
        logic [31:0] high;
        int phase;
        write_register(TAP_ADDR_ADDRESS, (engine_field << 8) | first_phase);
        for (int index = 0; index < count; index++) begin
            phase = (first_phase + index) % 64;
            read_register(TAP_LO_ADDRESS, low);
            read_register(TAP_HI_ADDRESS, high);
            if ({high, low} !== tap_words[phase])
                fail($sformatf("engine %0d (TAP_ADDR engine %0d) phase %0d reads %h, expected %h", engine,
                               engine_field, phase, {high, low}, tap_words[phase]));
        end
        expect_register(TAP_ADDR_ADDRESS, (engine_field << 8) | ((first_phase + count) % 64),
                        "TAP_ADDR after reading tap words");
    endtask

    task automatic run_taps();
        logic [31:0] status;
        for (int phase = 0; phase < 64; phase++)
            tap_words[phase] = {draw(test_random), draw(test_random)};
        read_identity();

        // first load with every engine idle
        write_register(TAP_ADDR_ADDRESS, 32'h0);
        for (int phase = 0; phase < 64; phase++) begin
            write_register(TAP_LO_ADDRESS, tap_words[phase][31:0]);
            if (phase == 63) begin
                read_register(STATUS_ADDRESS, status);
                if (!status[TAPS_RELOAD])
                    fail($sformatf("STATUS reads %08h before phase 63 is written, taps_reload expected", status));
                sample_blocked = 1'b0;
            end
            write_register(TAP_HI_ADDRESS, tap_words[phase][63:32]);
        end
        expect_status(32'h0, "after phase 63 is written");
        expect_register(TAP_ADDR_ADDRESS, 32'h0, "TAP_ADDR after 64 words");

        for (int engine = 0; engine < engines; engine++)
            read_back_taps(engine, 0, 64, engine);
        for (int field = engines; field < 8; field++)
            read_back_taps(field, 17, 5, 0);

        // rewrite three words from phase 40
        write_register(TAP_ADDR_ADDRESS, 32'd40);
        for (int phase = 40; phase < 43; phase++) begin
            tap_words[phase] = {draw(test_random), draw(test_random)};
            write_register(TAP_LO_ADDRESS, tap_words[phase][31:0]);
            write_register(TAP_HI_ADDRESS, tap_words[phase][63:32]);
        end
        expect_register(TAP_ADDR_ADDRESS, 32'd43, "TAP_ADDR after three words from phase 40");
        for (int engine = 0; engine < engines; engine++)
            read_back_taps(engine, 39, 5, engine);
        expect_status(32'h0, "after the tap tests");
    endtask

    // BIST

    task automatic bist_access(input bit read, input bit write, input int select, input int address,
                               input logic [63:0] data, input logic [63:0] mask, input bit performed);
        bist_read = read;
        bist_write = write;
        bist_select = select[3:0];
        bist_addr = address[7:0];
        bist_wdata = data;
        bist_mask = mask;
        bist_performed = performed;
        next_cycle();
        bist_read = 1'b0;
        bist_write = 1'b0;
        bist_performed = 1'b0;
    endtask

    // a tap bank takes bist_addr[5:0], so the top bits are set at random to show that they are ignored
    function automatic int presented_address(input int select, input int address);
        logic [31:0] chance;
        chance = draw(test_random);
        return select % 3 == 2 ? {chance[1:0], address[5:0]} : address;
    endfunction

    task automatic bist_fill(input bit invert);
        logic [63:0] value;
        for (int select = 0; select < 3 * engines; select++)
            for (int address = 0; address < sram_words(select); address++) begin
                value = invert ? ~sram_shadow[select][address] : {draw(test_random), draw(test_random)};
                bist_access(1'b0, 1'b1, select, presented_address(select, address), value, {64{1'b1}}, 1'b1);
            end
    endtask

    task automatic bist_read_all(input int last_address, input bit gaps);
        logic [31:0] chance;
        for (int select = 0; select < 3 * engines; select++)
            for (int address = 0; address < sram_words(select) && address <= last_address; address++) begin
                bist_access(1'b1, 1'b0, select, presented_address(select, address), draw(test_random),
                            {draw(test_random), draw(test_random)}, 1'b1);
                chance = draw(test_random);
                if (gaps && chance[4:0] == 5'd0)
                    wait_cycles(1 + chance[7:5]);
            end
        wait_cycles(6);
    endtask

    task automatic bist_sram_test();
        logic [63:0] mask;
        int address;
        bist_checking = 1'b1;

        // pattern, then its inverse
        bist_fill(1'b0);
        bist_read_all(255, 1'b1);
        bist_fill(1'b1);
        bist_read_all(255, 1'b0);

        // bit masks
        for (int select = 0; select < 3 * engines; select++)
            for (int count = 0; count < 6; count++) begin
                address = draw(test_random) % sram_words(select);
                mask = {draw(test_random), draw(test_random)};
                bist_access(1'b0, 1'b1, select, address, {draw(test_random), draw(test_random)}, mask, 1'b1);
                bist_access(1'b1, 1'b0, select, address, 64'h0, 64'h0, 1'b1);
            end

        // a read wins over a write in the same cycle
        for (int select = 0; select < 3 * engines; select++) begin
            bist_access(1'b1, 1'b1, select, 7, {draw(test_random), draw(test_random)}, {64{1'b1}}, 1'b1);
            bist_access(1'b1, 1'b0, select, 7, 64'h0, 64'h0, 1'b1);
        end

        // selects with no SRAM read 0 and write nothing
        for (int select = 3 * engines; select < 16; select++)
            for (int address = 0; address < 3; address++) begin
                bist_access(1'b0, 1'b1, select, address, {draw(test_random), draw(test_random)}, {64{1'b1}}, 1'b1);
                bist_access(1'b1, 1'b0, select, address, 64'h0, 64'h0, 1'b1);
            end
        bist_read_all(2, 1'b0);
        $display("bist: %0d writes and %0d reads checked over %0d SRAMs", bist_writes, bist_reads, 3 * engines);
    endtask

    task automatic leave_bist();
        bist_enable = 1'b0;
        next_cycle();
        blocked_reason = "after BIST exit, with the taps not yet reloaded";
        wait_cycles(20);
    endtask

    function automatic string edge_name(input int offset);
        if (offset == 0)
            return "at E1";
        if (offset == 1)
            return "at E2";
        if (offset == -1)
            return "1 edge before E1";
        if (offset > 1)
            return $sformatf("%0d edges after E1", offset);
        return $sformatf("%0d edges before E1", -offset);
    endfunction

    // cycles from the last sample beat of a line to the load of each of its results onto the port
    int result_delay [0:7];

    // the workload's reference line and first tracking line, whose eight results are watched
    task automatic stream_watched_line(input int tag, input string name);
        line_name = name;
        line_tag = tag;
        line_beats.delete();
        line_watched = 1'b1;
        stream_case(tag, 2);
    endtask

    task automatic end_watched_line();
        if (line_beats.size() != 8)
            fail($sformatf("%s: %0d results taken, windows%s", line_name, line_beats.size(), line_windows()));
        line_watched = 1'b0;
    endtask

    task automatic measure_result_delays(input int tag);
        bit seen [0:7];
        int count;
        int waited;
        foreach (seen[window])
            seen[window] = 1'b0;
        stream_watched_line(tag, "line timed for BIST entry");
        wait_source(2000);
        count = 0;
        waited = 0;
        while (count < 8 && waited < 3000) begin
            next_cycle();
            waited++;
            if (result_tvalid === 1'b1 && !seen[result_tdata[18:16]]) begin
                seen[result_tdata[18:16]] = 1'b1;
                result_delay[result_tdata[18:16]] = cycle - last_beat_cycle;
                count++;
            end
        end
        wait_all_results(2000);
        end_watched_line();
        $display("bist: results loaded %0d to %0d cycles after the line's last beat", result_delay[0], result_delay[7]);
    endtask

    // the result of one window loaded at E1, the first edge that samples bist_enable high, and taken at E2. With
    // held_cycles above 0 it is loaded that many cycles before E1 and waits with result_tready low until E2.
    task automatic result_at_bist_entry(input int window, input int held_cycles, input int tag);
        int first;
        int first_edge;
        first = expected_total;
        if (held_cycles == 0)
            stream_watched_line(tag, $sformatf("BIST entry with window %0d loaded at E1 and taken at E2", window));
        else
            stream_watched_line(tag, $sformatf("BIST entry with window %0d loaded %s and taken at E2", window,
                                               edge_name(-held_cycles)));
        for (int later = window + 1; later < 8; later++)
            expected_results[first + later] = {tag[7:0], 5'b00000, later[2:0], 16'h0};
        wait_source(2000);
        first_edge = last_beat_cycle + result_delay[window] + held_cycles;
        if (held_cycles > 0)
            ready_mode = READY_MANUAL;
        while (cycle < first_edge - 1) begin
            next_cycle();
            if (held_cycles > 0 && cycle == first_edge - held_cycles - 1)
                result_tready = 1'b0;
        end
        if (result_tvalid !== (held_cycles > 0))
            fail($sformatf("%s: result_tvalid is %b just before E1", line_name, result_tvalid));

        bist_enable = 1'b1;
        next_cycle();
        if (result_tvalid !== 1'b1 || result_tdata[18:16] != window)
            fail($sformatf("%s: the result port shows %s at E1, result_tvalid %b", line_name, describe(result_tdata),
                           result_tvalid));
        // a beat loaded with the request may already be its window's closing beat
        if (held_cycles == 0 && result_tdata === {tag[7:0], 5'b00000, window[2:0], 16'h0})
            expected_results[first + window] = result_tdata;
        result_tready = 1'b1;
        next_cycle();
        sample_blocked = 1'b1;
        blocked_reason = "from the second edge after bist_enable rose";
        ready_mode = READY_ALWAYS;
        wait_all_results(2000);
        end_watched_line();
        leave_bist();
        load_taps();
    endtask

    // a line whose last beat is taken offset edges from E1: a tracking line after a reference line (kind 0), a
    // tracking line cut short after a reference line (kind 1) or alone (kind 2), a reference line cut short
    // (kind 3), or the first beat of a tracking line that BIST entry cuts (kind 4)
    task automatic line_end_at_bist_entry(input int kind, input int length, input int offset);
        logic [31:0] lines_before;
        logic [31:0] lines_after;
        logic [31:0] expected;
        logic [31:0] status;
        string what;
        int beats;
        int first_beat;
        int first_edge;
        int waited;
        bit held_back;
        case (kind)
            0: begin
                what = "tracking line after a reference line";
                beats = 128;
                first_beat = 0;
            end
            1: begin
                what = $sformatf("malformed tracking line of %0d beats after a reference line", length);
                beats = 64 + length;
                first_beat = 0;
            end
            2: begin
                what = length == 1 ? "one-beat tracking line"
                                   : $sformatf("malformed tracking line of %0d beats", length);
                beats = length;
                first_beat = 64;
            end
            3: begin
                what = $sformatf("malformed reference line of %0d beats", length);
                beats = length;
                first_beat = 0;
            end
            default: begin
                what = "first beat of a tracking line cut by BIST entry";
                beats = 1;
                first_beat = 64;
            end
        endcase
        for (int beat = 0; beat < beats; beat++)
            source_beats[beat] = case_beats[first_beat + beat];
        if (kind != 4)
            source_beats[beats - 1][64] = 1'b1;
        read_register(LINES_ADDRESS, lines_before);

        // a reference line is written to every engine and can stall on their write buffers, so its last beat is
        // held back until the buffers have drained. A lone beat is held back as well, so that it meets its edge.
        // Other lines go at full rate to the end.
        held_back = offset >= 0 && (kind >= 3 || beats == 1);
        source_limit = held_back ? beats - 1 : MAX_BEATS;
        source_next = 0;
        source_end = beats;
        waited = 0;
        if (offset < 0) begin
            wait_source(2000);
            wait_cycles(-offset - 1);
        end else if (held_back) begin
            while (source_next < source_limit && waited < 2000) begin
                next_cycle();
                waited++;
            end
            wait_cycles(12);
        end else begin
            while (source_end - source_next > 1 + offset && waited < 2000) begin
                next_cycle();
                waited++;
            end
        end
        first_edge = cycle + 1;
        bist_enable = 1'b1;
        if (offset == 0)
            source_limit = MAX_BEATS;
        next_cycle();
        source_limit = MAX_BEATS;
        next_cycle();
        sample_blocked = 1'b1;
        blocked_reason = "from the second edge after bist_enable rose";
        wait_cycles(10);
        if (source_next != beats || taken_cycle - first_edge != offset) begin
            fail($sformatf("%s meant to end %s: %0d of %0d beats taken, the last %s", what, edge_name(offset),
                           source_next, beats, edge_name(taken_cycle - first_edge)));
            source_end = source_next;
        end
        leave_bist();

        // a cut line is dropped without a count
        case (kind)
            0: expected = lines_before + 32'h1;
            4: expected = lines_before;
            default: expected = lines_before + 32'h1_0000;
        endcase
        read_register(LINES_ADDRESS, lines_after);
        if (lines_after !== expected)
            fail($sformatf("%s ending %s: LINES went from %08h to %08h, expected %08h", what, edge_name(offset),
                           lines_before, lines_after, expected));
        read_register(STATUS_ADDRESS, status);
        if (status[LINE_ERROR] !== (kind != 0 && kind != 4))
            fail($sformatf("%s ending %s: STATUS reads %08h, line_error %0d expected", what, edge_name(offset),
                           status, kind != 0 && kind != 4));
        write_register(STATUS_ADDRESS, 32'h6);
        load_taps();
    endtask

    task automatic run_bist();
        logic [31:0] value;
        logic [31:0] low;
        logic [31:0] high;
        logic [31:0] closing;
        logic [31:0] tag_offset;
        int waited;
        int kept;
        int closing_windows [0:4] = '{0, 3, 7, 3, 7};
        int held [0:4] = '{0, 0, 0, 1, 3};
        load_tap_file();
        prepare("workload");

        // hold the result of window 2 of the first line on the port, then request BIST
        ready_mode = READY_MANUAL;
        result_tready = 1'b1;
        stream_case(0, 1 + engines);
        wait_results(2, 5000);
        result_tready = 1'b0;
        waited = 0;
        while (result_tvalid !== 1'b1 && waited < 2000) begin
            next_cycle();
            waited++;
        end
        if (result_tvalid !== 1'b1)
            fail("window 2 of the first line did not reach the result port");
        wait_source(5000);
        wait_cycles(2);

        // bist_enable is first sampled at the next edge, and sample_tready must be low from the edge after that
        bist_enable = 1'b1;
        wait_cycles(2);
        sample_blocked = 1'b1;
        blocked_reason = "from the second edge after bist_enable rose";
        kept = received_total + 1;
        expected_total = kept;
        for (int window = 3; window < 8; window++) begin
            closing = {expected_results[kept - 1][31:24], 5'b00000, window[2:0], 16'h0};
            expected_results[expected_total] = closing;
            expected_total++;
        end
        wait_cycles(20);
        ready_mode = READY_ALWAYS;
        wait_all_results(2000);
        expect_register(STATUS_ADDRESS, 32'h8, "STATUS in BIST");

        // tap accesses are refused in BIST, without moving TAP_ADDR
        write_register(TAP_ADDR_ADDRESS, 32'h0000_0005);
        expect_refused(1'b0, TAP_LO_ADDRESS, 32'h0, "in BIST");
        expect_refused(1'b0, TAP_HI_ADDRESS, 32'h0, "in BIST");
        expect_refused(1'b1, TAP_LO_ADDRESS, 32'h1111_2222, "in BIST");
        expect_refused(1'b1, TAP_HI_ADDRESS, 32'h3333_4444, "in BIST");
        expect_register(TAP_ADDR_ADDRESS, 32'h0000_0005, "TAP_ADDR after refused tap accesses");

        bist_sram_test();

        // a write presented with the fall of bist_enable is not performed
        bist_read = 1'b0;
        bist_write = 1'b1;
        bist_select = 4'd0;
        bist_addr = 8'd5;
        bist_wdata = ~sram_shadow[0][5];
        bist_mask = {64{1'b1}};
        bist_enable = 1'b0;
        next_cycle();
        blocked_reason = "after BIST exit, with the taps not yet reloaded";
        bist_write = 1'b0;
        bist_checking = 1'b0;
        wait_cycles(20);
        expect_status(32'h1, "after BIST exit");

        // accesses 1, 2 and 7 cycles after bist_enable rises are ignored, one 8 cycles after is performed
        bist_enable = 1'b1;
        next_cycle();
        blocked_reason = "with bist_enable high and the taps not yet reloaded";
        bist_access(1'b0, 1'b1, 1, 9, ~sram_shadow[1][9], {64{1'b1}}, 1'b0);
        bist_access(1'b0, 1'b1, 3 * engines - 1, 3, ~sram_shadow[3 * engines - 1][3], {64{1'b1}}, 1'b0);
        wait_cycles(4);
        bist_access(1'b0, 1'b1, 2, 11, ~sram_shadow[2][11], {64{1'b1}}, 1'b0);
        bist_access(1'b0, 1'b1, 0, 10, ~sram_shadow[0][10], {64{1'b1}}, 1'b1);
        bist_checking = 1'b1;
        bist_access(1'b1, 1'b0, 0, 5, 64'h0, 64'h0, 1'b1);
        bist_access(1'b1, 1'b0, 1, 9, 64'h0, 64'h0, 1'b1);
        bist_access(1'b1, 1'b0, 3 * engines - 1, 3, 64'h0, 64'h0, 1'b1);
        bist_access(1'b1, 1'b0, 2, 11, 64'h0, 64'h0, 1'b1);
        bist_access(1'b1, 1'b0, 0, 10, 64'h0, 64'h0, 1'b1);
        wait_cycles(8);
        bist_checking = 1'b0;
        bist_enable = 1'b0;
        next_cycle();
        blocked_reason = "after BIST exit, with the taps not yet reloaded";
        wait_cycles(20);

        // tap words written by BIST read back over APB, engine by engine
        for (int engine = 0; engine < engines; engine++) begin
            write_register(TAP_ADDR_ADDRESS, engine << 8);
            for (int phase = 0; phase < 4; phase++) begin
                read_register(TAP_LO_ADDRESS, low);
                read_register(TAP_HI_ADDRESS, high);
                if ({high, low} !== sram_shadow[3 * engine + 2][phase])
                    fail($sformatf("engine %0d phase %0d reads %h over APB, BIST wrote %h", engine, phase,
                                   {high, low}, sram_shadow[3 * engine + 2][phase]));
            end
        end

        // traffic again, with line tags going on from LINES because BIST is not a reset
        read_register(LINES_ADDRESS, value);
        tag_offset = value[15:0];
        load_case("quarter");
        configure();
        load_taps();
        stream_case(tag_offset, 0);
        wait_source(5000);
        wait_all_results(10000);

        // a result loaded onto the port as BIST is requested is sent once
        read_register(LINES_ADDRESS, value);
        tag_offset = value[15:0];
        load_case("workload");
        configure();
        measure_result_delays(tag_offset);
        tag_offset++;
        foreach (closing_windows[trial]) begin
            result_at_bist_entry(closing_windows[trial], held[trial], tag_offset);
            tag_offset++;
        end

        // lines that end just before BIST entry or at its first two edges still count
        for (int offset = -6; offset <= 1; offset++) begin
            line_end_at_bist_entry(0, 64, offset);
            tag_offset++;
            line_end_at_bist_entry(1, 34, offset);
            line_end_at_bist_entry(2, 34, offset);
            for (int length = 16; length < 19; length++)
                line_end_at_bist_entry(3, length, offset);
        end

        // a one-beat line at E1 or E2 is counted, a first beat there begins a line that is cut
        for (int offset = 0; offset <= 1; offset++) begin
            line_end_at_bist_entry(2, 1, offset);
            line_end_at_bist_entry(4, 1, offset);
        end
        stream_watched_line(tag_offset, "first tracking line after lines that ended at BIST entry");
        wait_source(2000);
        wait_all_results(2000);
        end_watched_line();
        read_register(LINES_ADDRESS, value);
        if (value[15:0] != tag_offset + 1)
            fail($sformatf("LINES reads %08h after lines that ended at BIST entry, %0d tracking lines accepted", value,
                           tag_offset + 1));
    endtask

    task automatic run_apb();
        read_identity();

        // any access while the core is in reset is refused
        begin_core_reset();
        wait_cycles(4);
        expect_refused(1'b0, ID_ADDRESS, 32'h0, "core in reset");
        expect_refused(1'b1, THETA_ADDRESS, 32'h0000_4321, "core in reset");
        rst_n = 1'b1;
        wait_apb_ready_after_reset();

        // reset values
        expect_status(32'h1, "reset value");
        expect_register(THETA_ADDRESS, 32'h0, "reset value");
        expect_register(GAIN_ADDRESS, 32'h0, "reset value");
        expect_register(THRESHOLD_ADDRESS, 32'h0, "reset value");
        expect_register(LIMIT_ADDRESS, 32'h0000_7FFF, "reset value");
        expect_register(FLOOR_ADDRESS, 32'h0, "reset value");
        expect_register(TAP_ADDR_ADDRESS, 32'h0, "reset value");
        expect_register(LINES_ADDRESS, 32'h0, "reset value");

        // fields of the RW registers
        write_register(THETA_ADDRESS, 32'hFFFF_FFFF);
        write_register(GAIN_ADDRESS, 32'hFFFF_FFFF);
        write_register(THRESHOLD_ADDRESS, 32'hFFFF_FFFF);
        write_register(LIMIT_ADDRESS, 32'hFFFF_FFFF);
        write_register(FLOOR_ADDRESS, 32'hFFFF_FFFF);
        write_register(TAP_ADDR_ADDRESS, 32'hFFFF_FFFF);
        expect_register(THETA_ADDRESS, 32'h0000_FFFF, "written all ones");
        expect_register(GAIN_ADDRESS, 32'h0000_FFFF, "written all ones");
        expect_register(THRESHOLD_ADDRESS, 32'h0000_FFFF, "written all ones");
        expect_register(LIMIT_ADDRESS, 32'h0000_7FFF, "written all ones");
        expect_register(FLOOR_ADDRESS, 32'h0000_003F, "written all ones");
        expect_register(TAP_ADDR_ADDRESS, 32'h0000_073F, "written all ones");
        write_register(THETA_ADDRESS, 32'h1234_A5C3);
        write_register(GAIN_ADDRESS, 32'h0000_5A3C);
        write_register(THRESHOLD_ADDRESS, 32'h0000_0F0F);
        write_register(LIMIT_ADDRESS, 32'h0000_4321);
        write_register(FLOOR_ADDRESS, 32'h0000_0015);
        write_register(TAP_ADDR_ADDRESS, 32'h0000_0129);
        expect_register(THETA_ADDRESS, 32'h0000_A5C3, "written");
        expect_register(GAIN_ADDRESS, 32'h0000_5A3C, "written");
        expect_register(THRESHOLD_ADDRESS, 32'h0000_0F0F, "written");
        expect_register(LIMIT_ADDRESS, 32'h0000_4321, "written");
        expect_register(FLOOR_ADDRESS, 32'h0000_0015, "written");
        expect_register(TAP_ADDR_ADDRESS, 32'h0000_0129, "written");

        // errors, with no effect
        expect_refused(1'b0, 12'h01C, 32'h0, "unmapped");
        expect_refused(1'b1, 12'h01C, 32'hFFFF_FFFF, "unmapped");
        expect_refused(1'b0, 12'h030, 32'h0, "unmapped");
        expect_refused(1'b1, 12'h030, 32'hFFFF_FFFF, "unmapped");
        expect_refused(1'b1, 12'h408, 32'h0000_7777, "unmapped");
        expect_refused(1'b0, 12'hFFC, 32'h0, "unmapped");
        expect_refused(1'b0, 12'h009, 32'h0, "unaligned");
        expect_refused(1'b1, 12'h009, 32'h0000_7777, "unaligned");
        expect_refused(1'b1, 12'h00E, 32'h0000_7777, "unaligned");
        expect_refused(1'b1, 12'h013, 32'h0000_7777, "unaligned");

        // unaligned writes that each follow an accepted access, since a refused one before could hide the error
        expect_register(THETA_ADDRESS, 32'h0000_A5C3, "between refused writes");
        expect_refused(1'b1, 12'h016, 32'h0000_1111, "unaligned");
        expect_register(THETA_ADDRESS, 32'h0000_A5C3, "between refused writes");
        expect_refused(1'b1, 12'h01A, 32'h0000_002A, "unaligned");
        expect_register(THETA_ADDRESS, 32'h0000_A5C3, "between refused writes");
        expect_refused(1'b1, 12'h021, 32'h0000_0602, "unaligned");
        expect_refused(1'b1, ID_ADDRESS, 32'h0, "write to ID");
        expect_refused(1'b1, LINES_ADDRESS, 32'hFFFF_FFFF, "write to LINES");
        expect_register(THETA_ADDRESS, 32'h0000_A5C3, "after refused accesses");
        expect_register(GAIN_ADDRESS, 32'h0000_5A3C, "after refused accesses");
        expect_register(THRESHOLD_ADDRESS, 32'h0000_0F0F, "after refused accesses");
        expect_register(LIMIT_ADDRESS, 32'h0000_4321, "after refused accesses");
        expect_register(FLOOR_ADDRESS, 32'h0000_0015, "after refused accesses");
        expect_register(TAP_ADDR_ADDRESS, 32'h0000_0129, "after refused accesses");
        expect_register(LINES_ADDRESS, 32'h0, "after a refused write");
        read_identity();

        // RO bits of STATUS ignore writes
        write_register(STATUS_ADDRESS, 32'hFFFF_FFFF);
        expect_status(32'h1, "after writing ones to STATUS");

        // tap accesses during BIST
        bist_enable = 1'b1;
        wait_cycles(2);
        expect_status(32'h9, "with bist_enable high");
        expect_refused(1'b0, TAP_LO_ADDRESS, 32'h0, "in BIST");
        expect_refused(1'b1, TAP_LO_ADDRESS, 32'h5555_6666, "in BIST");
        expect_refused(1'b0, TAP_HI_ADDRESS, 32'h0, "in BIST");
        expect_refused(1'b1, TAP_HI_ADDRESS, 32'h7777_8888, "in BIST");
        expect_register(TAP_ADDR_ADDRESS, 32'h0000_0129, "after refused tap accesses");
        bist_enable = 1'b0;
        wait_cycles(20);
        expect_status(32'h1, "after BIST");

        // RW1C bits, from a short line and a tracking line with no reference
        for (int phase = 0; phase < 64; phase++)
            tap_words[phase] = {draw(test_random), draw(test_random)};
        load_taps();
        for (int beat = 0; beat < 67; beat++) begin
            case_beats[beat] = {2'b00, 1'b0, beat == 2 || beat == 66, draw(test_random), draw(test_random)};
        end
        case_beat_count = 67;
        case_result_count = 0;
        case_name = "apb";
        stream_case(0, 0);
        wait_source(2000);
        wait_cycles(50);
        expect_status(32'h6, "after a short line and a line with no reference");
        expect_lines(1, 0, "after a short line and a line with no reference");
        write_register(STATUS_ADDRESS, 32'h0);
        expect_status(32'h6, "after writing 0 to STATUS");
        write_register(STATUS_ADDRESS, 32'h2);
        expect_status(32'h4, "after clearing line_error");
        write_register(STATUS_ADDRESS, 32'h5);
        expect_status(32'h0, "after clearing no_reference");
    endtask

    task automatic run_pass();
        wait_cycles(600);
        #1.1;
        begin_core_reset();
        #(20.0 * period_ns);
        rst_n = 1'b1;
        wait_cycles(300);
        #2.0;
        begin_core_reset();
        #3.0;
        rst_n = 1'b1;
        wait_cycles(300);
        $display("pass: %0d cycles checked, %0d with pass_out_valid high", pass_checked, pass_valid_checked);
        if (pass_valid_checked < pass_checked / 4 || pass_valid_checked > pass_checked * 3 / 4)
            fail("the pass-through stimulus is unbalanced");
    endtask

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cases=%s", case_folder));
        test_random = {32'h9E37_79B9, seed[31:0]} ^ 64'h0123_4567_89AB_CDEF;
        source_random = {seed[31:0], 32'h85EB_CA6B} ^ 64'h0;
        ready_random = {32'hC2B2_AE35, ~seed[31:0]};
        pass_random = {~seed[31:0], 32'h27D4_EB2F};
        for (int select = 0; select < 16; select++)
            for (int address = 0; address < 256; address++)
                sram_known[select][address] = 1'b0;
        for (int stage = 0; stage < 3; stage++) begin
            bist_pipe_valid[stage] = 1'b0;
            bist_pipe_known[stage] = 1'b0;
        end
        case (test_name)
            "workload": watchdog_us = 300.0;
            "mixed": watchdog_us = 200.0;
            "deal": watchdog_us = 400.0;
            "quarter": watchdog_us = 200.0;
            "resets": watchdog_us = 300.0;
            "backpressure": watchdog_us = 400.0;
            "malformed": watchdog_us = 200.0;
            "taps": watchdog_us = 200.0;
            "bist": watchdog_us = 2000.0;
            "apb": watchdog_us = 100.0;
            "pass": watchdog_us = 50.0;
            default: watchdog_us = 10.0;
        endcase
        $timeformat(-9, 2, " ns", 12);
        configured = 1'b1;
        $display("test %s, clk period %0.3f ns, seed %0d", test_name, period_ns, seed);

        initial_reset();
        case (test_name)
            "workload": run_workload();
            "mixed": run_mixed();
            "deal": run_deal();
            "quarter": run_quarter();
            "resets": run_resets();
            "backpressure": run_backpressure();
            "malformed": run_malformed();
            "taps": run_taps();
            "bist": run_bist();
            "apb": run_apb();
            "pass": run_pass();
            default: fail($sformatf("no test named %s", test_name));
        endcase
        if (received_total != expected_total)
            fail($sformatf("%0d results received, %0d expected", received_total, expected_total));

        $display("FIGURE cycles %0d", cycle);
        $display("%s: %0d cycles, %0d results checked, %0d pass-through cycles checked", test_name, cycle,
                 received_total, pass_checked);
        $display("%s: APB response checked in %0d accesses and %0d idle pclk cycles", test_name, apb_accesses_checked,
                 apb_idle_checked);
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %s: %0d checks failed", test_name, failures);
        $finish;
    end

endmodule
