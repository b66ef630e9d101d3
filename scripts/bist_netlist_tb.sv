`timescale 1ns/1ps

module bist_netlist_tb;

localparam int TILES = 8;
localparam int MACROS = 7;
localparam int RESET_CYCLES = 64;
localparam int APB_RESET_CYCLES = 8;
localparam int BIST_LIMIT = 12000;
localparam real CLK_NS = 1.0;
localparam real PCLK_NS = 10.0;
localparam int APB_WAIT_LIMIT = 400;
localparam int POLL_PCLK = 10;
localparam longint TIMEOUT_NS = 80000;

localparam logic [11:0] ID = 12'h000;
localparam logic [11:0] BIST_CTRL = 12'h004;
localparam logic [11:0] STATUS = 12'h008;
localparam logic [11:0] BIST_CYCLES = 12'h018;
localparam logic [11:0] BIST_RESULT = 12'h100;
localparam logic [31:0] ID_VALUE = 32'h50494303;

localparam int BIST_RUNNING = 4;
localparam int BIST_DONE = 5;
localparam int BIST_PASS = 6;
localparam int ENGINE_BUSY = 7;

// the refused start of run restart comes this long after the accepted one
localparam int RESTART_AFTER_CYCLES = 3000;

// a done seen by polling may lag the run's own end by one poll and the reads around it
localparam int DONE_SLACK_CYCLES = 3 * POLL_PCLK * 10;

// clocks
logic clk = 1'b0;
logic pclk = 1'b0;
longint cycle = 0;
real pclk_phase_ns;

initial forever #(CLK_NS / 2.0) clk = ~clk;

initial begin
    if (!$value$plusargs("pclk_phase_ns=%f", pclk_phase_ns))
        pclk_phase_ns = 0.37;
    #(pclk_phase_ns);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
end

always @(posedge clk)
    cycle <= cycle + 1;

// design
logic rst_n;
logic presetn;
logic ing_valid;
wire ing_ready;
logic [255:0] ing_data;
logic ing_last;
wire egr_valid;
logic egr_ready;
wire [255:0] egr_data;
wire egr_last;
logic apb_psel;
logic apb_penable;
logic apb_pwrite;
logic [11:0] apb_paddr;
logic [31:0] apb_pwdata;
wire [31:0] apb_prdata;
wire apb_pready;
wire apb_pslverr;
logic test_mode;
logic test_scan_en;
logic [33:0] test_scan_in;
wire [33:0] test_scan_out;

pic_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_data(ing_data),
    .ing_last(ing_last),
    .egr_valid(egr_valid),
    .egr_ready(egr_ready),
    .egr_data(egr_data),
    .egr_last(egr_last),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .test_scan_in(test_scan_in),
    .test_scan_out(test_scan_out)
);

// verdict
string run_name;
string start_state;
int errors = 0;

task automatic report_error(input string text);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
endtask

task automatic finish_run();
    if (errors == 0)
        $display("BIST run %s, start %s: PASS", run_name, start_state);
    else begin
        $display("BIST run %s, start %s: FAIL with %0d errors", run_name, start_state, errors);
        $error("run %s failed", run_name);
    end
    $finish;
endtask

initial begin
    #(TIMEOUT_NS * 1ns);
    report_error($sformatf("time-out after %0d ns", TIMEOUT_NS));
    finish_run();
end

// macros in the order of the register map
function automatic string macro_name(input int macro);
    case (macro)
        0: return "u_field.u_ram";
        1: return "u_pbuf_0.u_ram";
        2: return "u_pbuf_1.u_ram";
        3: return "u_bank_0.u_ram";
        4: return "u_bank_1.u_ram";
        5: return "u_bank_2.u_ram";
        default: return "u_bank_3.u_ram";
    endcase
endfunction

function automatic int macro_words(input int macro);
    return macro < 3 ? 256 : 64;
endfunction

function automatic bit ends_with(input string text, input string suffix);
    if (suffix.len() == 0 || text.len() < suffix.len())
        return 1'b0;
    return text.substr(text.len() - suffix.len(), text.len() - 1) == suffix;
endfunction

// march c- on one bit column, w0, up(r0 w1), up(r1 w0), down(r0 w1), down(r1 w0), up(r0). The result is the
// first word whose read misses when the bit of word address always reads as value, or -1.
function automatic int march_first_failure(input int words, input int address, input bit value);
    bit stored [0:255];
    int word;
    bit expected;
    bit seen;
    for (int element = 0; element < 6; element++) begin
        for (int step = 0; step < words; step++) begin
            word = (element == 3 || element == 4) ? words - 1 - step : step;
            if (element != 0) begin
                expected = (element == 2 || element == 4);
                seen = (word == address) ? value : stored[word];
                if (seen != expected)
                    return word;
            end
            if (element == 0 || element == 2 || element == 4)
                stored[word] = 1'b0;
            else if (element != 5)
                stored[word] = 1'b1;
        end
    end
    return -1;
endfunction

// planted faults, as the probes in the macro models see them
int planted_count = 0;
string planted_path;

task automatic note_planted(input string path);
    planted_count++;
    planted_path = ends_with(path, ".u_planted") ? path.substr(0, path.len() - 11) : path;
endtask

int expected_address [0:TILES-1][0:MACROS-1];

task automatic expect_faults();
    string stuck_macro;
    int stuck_address;
    int stuck_value;
    int found;
    for (int tile = 0; tile < TILES; tile++)
        for (int macro = 0; macro < MACROS; macro++)
            expected_address[tile][macro] = -1;
    if (!$value$plusargs("stuck_macro=%s", stuck_macro)) begin
        if (planted_count != 0)
            report_error($sformatf("%0d faults planted with no +stuck_macro", planted_count));
        return;
    end
    if (!$value$plusargs("stuck_addr=%d", stuck_address))
        stuck_address = 0;
    if (!$value$plusargs("stuck_value=%d", stuck_value))
        stuck_value = 0;
    if (planted_count != 1) begin
        report_error($sformatf("+stuck_macro=%s planted %0d faults, not one", stuck_macro, planted_count));
        return;
    end
    found = 0;
    for (int tile = 0; tile < TILES; tile++)
        for (int macro = 0; macro < MACROS; macro++)
            if (ends_with(planted_path, $sformatf("dut.u_tile_%0d.%s", tile, macro_name(macro)))) begin
                expected_address[tile][macro] = march_first_failure(macro_words(macro), stuck_address, stuck_value[0]);
                $display("PLANTED tile %0d macro %0d (%s) word %0d stuck at %0d, March C- fails first at address %0d",
                    tile, macro, macro_name(macro), stuck_address, stuck_value[0], expected_address[tile][macro]);
                found++;
            end
    if (found != 1)
        report_error($sformatf("the fault planted in %s is in no macro of the register map", planted_path));
endtask

// apb inputs change a tenth of a period after a rising edge of pclk, and pready is read mid-cycle
task automatic next_pclk();
    @(posedge pclk);
    #(PCLK_NS / 10.0);
endtask

task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int waited;
    bit ready;
    read_data = 32'd0;
    error = 1'b0;
    next_pclk();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    next_pclk();
    apb_penable = 1'b1;
    waited = 0;
    do begin
        #(PCLK_NS / 2.0);
        ready = apb_pready;
        if (ready) begin
            error = apb_pslverr;
            read_data = apb_prdata;
        end
        next_pclk();
        waited++;
    end while (!ready && waited < APB_WAIT_LIMIT);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    if (!ready)
        report_error($sformatf("APB %s of %h got no pready in %0d cycles", write ? "write" : "read", address,
            APB_WAIT_LIMIT));
    else if ($isunknown({error, read_data}))
        report_error($sformatf("APB %s of %h completed with unknown pslverr or prdata (%b, %h)",
            write ? "write" : "read", address, error, read_data));
endtask

task automatic apb_read(input logic [11:0] address, output logic [31:0] value, output bit error);
    apb_transfer(1'b0, address, 32'd0, value, error);
endtask

task automatic apb_write(input logic [11:0] address, input logic [31:0] value, output bit error);
    logic [31:0] unused;
    apb_transfer(1'b1, address, value, unused, error);
endtask

task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                           output logic [31:0] value);
    bit error;
    apb_read(address, value, error);
    if (error || (value & mask) !== (expected & mask))
        report_error($sformatf("read of %h gave %h with pslverr %b, expected %h under mask %h", address, value, error,
            expected, mask));
endtask

task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input bit expected_error);
    bit error;
    apb_write(address, value, error);
    if (error !== expected_error)
        report_error($sformatf("write of %h to %h gave pslverr %b, expected %b", value, address, error, expected_error));
endtask

// resets at their minimum lengths, both asserted together
task automatic reset_engine();
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
        begin
            repeat (RESET_CYCLES) @(posedge clk);
            #(CLK_NS / 10.0);
            rst_n = 1'b1;
        end
        begin
            repeat (APB_RESET_CYCLES) @(posedge pclk);
            #(PCLK_NS / 10.0);
            presetn = 1'b1;
        end
    join
    repeat (4) next_pclk();
endtask

// bist start, done and results
longint start_cycle;
longint done_cycle;

task automatic start_bist();
    logic [31:0] status;
    expect_read(STATUS, 32'd0, 32'h000000f0, status);
    expect_write(BIST_CTRL, 32'd1, 1'b0);
    start_cycle = cycle;
endtask

task automatic wait_bist_done();
    logic [31:0] status;
    bit error;
    int polls;
    polls = 0;
    do begin
        repeat (POLL_PCLK) next_pclk();
        apb_read(STATUS, status, error);
        polls++;
    end while ((error || !status[BIST_DONE]) && polls * POLL_PCLK * PCLK_NS < 3 * BIST_LIMIT * CLK_NS);
    done_cycle = cycle;
    if (error || !status[BIST_DONE])
        report_error($sformatf("BIST not done %0d cycles after its start", done_cycle - start_cycle));
endtask

task automatic check_results();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] expected;
    bit error;
    bit any_fault;
    any_fault = 1'b0;
    for (int tile = 0; tile < TILES; tile++)
        for (int macro = 0; macro < MACROS; macro++)
            any_fault |= expected_address[tile][macro] >= 0;

    expect_read(STATUS, {25'd0, !any_fault, 1'b1, 1'b0, 4'd0}, 32'h00000070, status);
    apb_read(BIST_CYCLES, value, error);
    $display("BIST_CYCLES %0d", value);
    $display("DONE seen %0d cycles after the accepted start", done_cycle - start_cycle);
    if (error || value == 0 || value > BIST_LIMIT)
        report_error($sformatf("BIST_CYCLES reads %0d with pslverr %b, the limit is %0d", value, error, BIST_LIMIT));
    if (done_cycle > start_cycle + value + DONE_SLACK_CYCLES)
        report_error($sformatf("done seen %0d cycles after the accepted start, and BIST_CYCLES is %0d",
            done_cycle - start_cycle, value));

    for (int tile = 0; tile < TILES; tile++)
        for (int macro = 0; macro < 8; macro++) begin
            expected = 32'd0;
            if (macro < MACROS && expected_address[tile][macro] >= 0)
                expected = 32'h100 | expected_address[tile][macro];
            apb_read(BIST_RESULT + 4 * (8 * tile + macro), value, error);
            if (!error && value[8])
                $display("REPORTED tile %0d macro %0d (%s) fails, first failing address %0d", tile, macro,
                    macro < MACROS ? macro_name(macro) : "none", value[7:0]);
            if (error || (value & 32'h000001ff) !== expected)
                report_error($sformatf("BIST_RESULT[%0d] (tile %0d macro %0d) reads %h with pslverr %b, expected %h",
                    8 * tile + macro, tile, macro, value, error, expected));
        end
endtask

// ingress beats are offered a tenth of a cycle after a rising edge of clk, where ing_ready is read too
task automatic next_cycle();
    @(posedge clk);
    #(CLK_NS / 10.0);
endtask

task automatic send_beat(input logic [255:0] data, input bit last, input int limit, output bit taken);
    bit ready;
    int waited;
    ing_valid = 1'b1;
    ing_data = data;
    ing_last = last;
    waited = 0;
    do begin
        ready = ing_ready;
        next_cycle();
        waited++;
    end while (!ready && waited < limit);
    taken = ready;
    ing_valid = 1'b0;
    ing_last = 1'b0;
endtask

function automatic logic [255:0] field_header(input int unit);
    logic [255:0] header;
    header = 256'd0;
    header[1:0] = 2'd0;
    header[15:8] = unit[7:0];
    return header;
endfunction

// runs
task automatic run_full();
    start_bist();
    wait_bist_done();
    check_results();
endtask

task automatic run_restart();
    logic [31:0] status;
    start_bist();
    repeat (RESTART_AFTER_CYCLES) @(posedge clk);
    expect_read(STATUS, 32'h00000010, 32'h00000030, status);
    expect_write(BIST_CTRL, 32'd1, 1'b1);
    $display("REFUSED start %0d cycles after the accepted one", cycle - start_cycle);
    expect_read(STATUS, 32'h00000010, 32'h00000030, status);
    wait_bist_done();
    check_results();
endtask

// a tile that holds a work unit makes the engine busy, so a start is refused and ingress goes on
task automatic run_busy();
    logic [31:0] status;
    bit taken;
    send_beat(field_header(1), 1'b0, 1000, taken);
    if (!taken)
        report_error("the first field tile header was not taken");
    for (int beat = 0; beat < 128 && taken; beat++) begin
        send_beat(256'd0, beat == 127, 100, taken);
        if (!taken)
            report_error($sformatf("field tile beat %0d was not taken", beat));
    end
    repeat (50) next_cycle();
    expect_read(STATUS, 32'h00000080, 32'h000000f0, status);
    expect_write(BIST_CTRL, 32'd1, 1'b1);
    expect_read(STATUS, 32'h00000080, 32'h000000f0, status);
    send_beat(field_header(2), 1'b0, 1000, taken);
    if (!taken)
        report_error("ingress did not resume after the refused start");
    else
        $display("REFUSED start while tile 0 holds a work unit, and ingress resumed");
endtask

initial begin
    test_mode = 1'b0;
    test_scan_en = 1'b0;
    test_scan_in = 34'd0;
    ing_valid = 1'b0;
    ing_data = 256'd0;
    ing_last = 1'b0;
    egr_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;
    if (!$value$plusargs("run=%s", run_name))
        run_name = "full";
    if (!$value$plusargs("start=%s", start_state))
        start_state = "unknown";

    reset_engine();
    expect_faults();
    begin
        logic [31:0] value;
        expect_read(ID, ID_VALUE, 32'hffffffff, value);
    end
    case (run_name)
        "full": run_full();
        "restart": run_restart();
        "busy": run_busy();
        default: report_error({"no run ", run_name});
    endcase
    finish_run();
end

endmodule

module bist_planted_probe (
    input here
);

initial begin
    #1;
    if (here)
        bist_netlist_tb.note_planted($sformatf("%m"));
end

endmodule

bind fakeram_256x128 bist_planted_probe u_planted (.here(stuck_here));
bind fakeregfile_64x64 bist_planted_probe u_planted (.here(stuck_here));
