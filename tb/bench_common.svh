// verdict
int errors;
int error_limit;

// xorshift32, so that every simulator draws the same stimulus
int unsigned random_state;

function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
endfunction

function automatic int unsigned random_below(input int unsigned limit);
    if (limit == 0)
        return 0;
    return random_word() % limit;
endfunction

function automatic bit chance(input int unsigned percent);
    return random_below(100) < percent;
endfunction

// protocol rules: the first break of each is an error with its time, and the count follows at the end
int rule_breaks [0:15];
string rule_texts [0:15];

task automatic clear_rules();
    for (int rule = 0; rule < 16; rule++)
        rule_breaks[rule] = 0;
endtask

task automatic finish_bench();
    for (int rule = 0; rule < 16; rule++)
        if (rule_breaks[rule] > 1)
            $display("ERROR: broken %0d times in all: %s", rule_breaks[rule], rule_texts[rule]);
    if (errors == 0)
        $display("BENCH PASS");
    else
        $display("BENCH FAIL with %0d errors", errors);
    $finish;
endtask

task automatic report_error(input string text);
    errors = errors + 1;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
    if (errors >= error_limit)
        finish_bench();
endtask

task automatic break_rule(input int rule, input string text);
    if (rule_breaks[rule] == 0) begin
        rule_texts[rule] = text;
        report_error(text);
    end
    rule_breaks[rule]++;
endtask

task automatic report_note(input string text);
    $display("NOTE at %0.3f ns: %s", $realtime, text);
endtask

function automatic int unsigned plusarg_number(input string name, input int unsigned fallback);
    int unsigned value;
    if ($value$plusargs({name, "=%d"}, value))
        return value;
    return fallback;
endfunction

function automatic real plusarg_real(input string name, input real fallback);
    real value;
    if ($value$plusargs({name, "=%f"}, value))
        return value;
    return fallback;
endfunction

function automatic string plusarg_text(input string name, input string fallback);
    string value;
    if ($value$plusargs({name, "=%s"}, value))
        return value;
    return fallback;
endfunction

// macro number m of the register map, from the end of a macro instance path
function automatic int macro_number(input string path);
    string names [0:6];
    names[0] = "u_field.u_ram";
    names[1] = "u_pbuf_0.u_ram";
    names[2] = "u_pbuf_1.u_ram";
    names[3] = "u_bank_0.u_ram";
    names[4] = "u_bank_1.u_ram";
    names[5] = "u_bank_2.u_ram";
    names[6] = "u_bank_3.u_ram";
    for (int index = 0; index < 7; index++) begin
        int length;
        length = names[index].len();
        if (path.len() >= length && path.substr(path.len() - length, path.len() - 1) == names[index])
            return index;
    end
    return -1;
endfunction

// tile number t from a path that starts with u_tile_t
function automatic int tile_number(input string path);
    for (int index = 0; index + 7 < path.len(); index++)
        if (path.substr(index, index + 6) == "u_tile_")
            return path.getc(index + 7) - "0";
    return -1;
endfunction

function automatic int ceil_divide(input int value, input int divisor);
    return (value + divisor - 1) / divisor;
endfunction

// the median resists the queueing jitter of single blocks at the egress
function automatic real median(input real values [$]);
    real sorted [$];
    sorted = values;
    sorted.sort();
    return sorted[sorted.size() / 2];
endfunction
