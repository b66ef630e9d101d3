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

// the verdict is a class method, which is compiled once, where a module task would be copied with its
// unrolled loop into each of the several hundred error sites and make the bench slow to build
class verdict;
    static function void finish();
        for (int rule = 0; rule < 16; rule++)
            if (rule_breaks[rule] > 1)
                $display("ERROR: broken %0d times in all: %s", rule_breaks[rule], rule_texts[rule]);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL with %0d errors", errors);
        $finish;
    endfunction
endclass

task automatic finish_bench();
    verdict::finish();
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

// instance of macro m of the register map, as a path ends
function automatic string macro_name(input int index);
    case (index)
        0: return "u_field.u_ram";
        1: return "u_pbuf_0.u_ram";
        2: return "u_pbuf_1.u_ram";
        3: return "u_bank_0.u_ram";
        4: return "u_bank_1.u_ram";
        5: return "u_bank_2.u_ram";
        default: return "u_bank_3.u_ram";
    endcase
endfunction

function automatic bit ends_with(input string text, input string suffix);
    if (suffix.len() == 0 || text.len() < suffix.len())
        return 1'b0;
    return text.substr(text.len() - suffix.len(), text.len() - 1) == suffix;
endfunction

function automatic int macro_number(input string path);
    for (int index = 0; index < 7; index++)
        if (ends_with(path, macro_name(index)))
            return index;
    return -1;
endfunction

// the macro models plant their fault in every instance whose path ends with +stuck_macro, and the banks
// hold only 64 words
function automatic bit macro_stuck(input string instance_path, input int macro, input string stuck, input int address);
    return ends_with(instance_path, stuck) && (macro < 3 || address < 64);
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
