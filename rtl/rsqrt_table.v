module rsqrt_table (
    input      [5:0]  k,
    output reg [15:0] seed
);

// round(65536 / sqrt(1 + (k + 0.5) / 16))
always @(*) begin
    case (k)
        6'd0: seed = 16'd64535;
        6'd1: seed = 16'd62664;
        6'd2: seed = 16'd60947;
        6'd3: seed = 16'd59364;
        6'd4: seed = 16'd57898;
        6'd5: seed = 16'd56535;
        6'd6: seed = 16'd55265;
        6'd7: seed = 16'd54076;
        6'd8: seed = 16'd52961;
        6'd9: seed = 16'd51912;
        6'd10: seed = 16'd50923;
        6'd11: seed = 16'd49989;
        6'd12: seed = 16'd49104;
        6'd13: seed = 16'd48265;
        6'd14: seed = 16'd47467;
        6'd15: seed = 16'd46707;
        6'd16: seed = 16'd45983;
        6'd17: seed = 16'd45292;
        6'd18: seed = 16'd44630;
        6'd19: seed = 16'd43997;
        6'd20: seed = 16'd43390;
        6'd21: seed = 16'd42808;
        6'd22: seed = 16'd42248;
        6'd23: seed = 16'd41710;
        6'd24: seed = 16'd41192;
        6'd25: seed = 16'd40693;
        6'd26: seed = 16'd40211;
        6'd27: seed = 16'd39746;
        6'd28: seed = 16'd39297;
        6'd29: seed = 16'd38863;
        6'd30: seed = 16'd38443;
        6'd31: seed = 16'd38036;
        6'd32: seed = 16'd37642;
        6'd33: seed = 16'd37260;
        6'd34: seed = 16'd36889;
        6'd35: seed = 16'd36529;
        6'd36: seed = 16'd36179;
        6'd37: seed = 16'd35840;
        6'd38: seed = 16'd35509;
        6'd39: seed = 16'd35188;
        6'd40: seed = 16'd34875;
        6'd41: seed = 16'd34571;
        6'd42: seed = 16'd34274;
        6'd43: seed = 16'd33985;
        6'd44: seed = 16'd33703;
        6'd45: seed = 16'd33427;
        6'd46: seed = 16'd33159;
        6'd47: seed = 16'd32897;
        default: seed = 16'd0;
    endcase
end

endmodule
