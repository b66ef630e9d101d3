"""Units of each level by the RTL instance path that synthesis keeps in register and macro names."""

import re

from gate_netlist import NetlistError

CELLS = {
    "push_tile": [
        (r"^u_pipe\.u_gather\.", "gather"),
        (r"^u_pipe\.u_boris\.", "Boris rotation"),
        (r"^u_pipe\.u_mover\.", "position update"),
        (r"^u_pipe\.u_zigzag\.", "current split"),
        (r"^u_pipe\.u_deposit\.", "deposit"),
        (r"^u_pipe\.u_mul_array\.", "multiplier array"),
        (r"^(u_pipe\.|p_sel_d)", "pipeline schedule and records"),
        (r"^u_(field|pbuf_\d|bank_\d)\.u_ram$", "SRAM macros"),
        (r"^u_(field|pbuf_\d|bank_\d|mbist)\.", "collars and BIST"),
        (r"^u_ingress\.", "ingress"),
        (r"^u_egress\.", "egress"),
        (r"^(u_ctrl\.|tile_rst_n)", "tile control"),
    ],
    "pic_engine": [
        (r"^u_parser\.", "ingress parser"),
        (r"^u_dispatch\.", "dispatcher and credits"),
        (r"^u_row_bus_\d\.", "row buses"),
        (r"^u_merge_\d_\d\.", "merge nodes"),
        (r"^u_packer\.", "egress packer"),
        (r"^u_bist\.", "BIST"),
        (r"^(u_apb|u_register_cdc|u_core_regs)\.", "APB and registers"),
        (r"^(u_rst_sync_|tile_reset_n_q|tile_idle_q|tile_idle_late_q|column_busy_q)", "resets and tile status"),
        (r"^u_tile_\d$", "push tiles"),
    ],
}

PORTS = {
    "push_tile": [
        (r"^(in_|credit_)", "ingress"),
        (r"^out_", "egress"),
        (r"^bist_", "collars and BIST"),
        (r"^test_", "scan"),
        (r"^(idle|count_overflow|outside|rst_n|clk)$", "tile control"),
    ],
    "pic_engine": [
        (r"^(ing_|egr_)", "port registers"),
        (r"^apb_|^pclk$|^presetn$", "APB and registers"),
        (r"^test_", "scan"),
        (r"^(rst_n|clk)$", "resets and tile status"),
    ],
}

# pins of a macro or hardened block placed in the level, as seen by the logic around it
BLOCK_PINS = {
    "push_tile": [
        (r"^(clk|rclk|wclk)$", "SRAM macros"),
        (r"", "collars and BIST"),
    ],
    "pic_engine": [
        (r"^in_", "row buses"),
        (r"^out_", "merge nodes"),
        (r"^credit_", "dispatcher and credits"),
        (r"^bist_", "BIST"),
        (r"^test_", "scan"),
        (r"^(rst_n|idle|count_overflow|outside)$", "resets and tile status"),
        (r"^clk$", "clocks of the tiles"),
    ],
}

SCAN_PINS = ("SI", "SE")


def _match(table, name, what):
    for pattern, unit in table:
        if re.search(pattern, name):
            return unit
    raise NetlistError(f"no unit for the {what} {name}")


def cell_unit(module, instance):
    return _match(CELLS[module], instance, "cell")


def port_unit(module, port):
    return _match(PORTS[module], port, "port")


def block_pin_unit(module, pin):
    return _match(BLOCK_PINS[module], pin, "block pin")


def pin_unit(module, placed, macros, instance, pin, scan=False):
    """Unit of a load pin: a port, a macro pin, or a pin of a cell that placed maps to its unit."""
    if not instance:
        return port_unit(module, pin)
    if instance in macros:
        return block_pin_unit(module, re.sub(r"\[\d+\]$", "", pin))
    if scan and pin in SCAN_PINS:
        return "scan"
    return placed[instance]


def units(module):
    seen = []
    for table in (CELLS[module], PORTS[module], BLOCK_PINS.get(module, [])):
        for _, unit in table:
            if unit not in seen:
                seen.append(unit)
    return seen
