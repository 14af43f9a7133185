# ------------------------------------------------------------------------
# cortes_teq_shift_macros.sdc
# Scan shift mode: the SRAM macros' inputs from the APB domain
# ------------------------------------------------------------------------
# Read after cortes_teq_shift.sdc, in the same mode.
#
# In the functional mode the APB registers that write the memories
# (u_apb access_*) hold still while the core side takes them, and the
# functional constraints bound those paths with set_max_delay and no
# hold check. In shift, clk and pclk come from one tester clock, so the
# same paths get a hold check, against the macros' clock pins, which sit
# behind the memory clock gates about 250 ps later than the pclk
# registers (run R1: -174 ps at SS on u_ilv_ram wd_in[25]).
#
# A hold miss there can only change what a macro stores while the chains
# shift. No macro is in a chain, their address and enable pins are driven
# by flops that are themselves shifting, and no test reads memory written
# in shift: memory BIST runs in the functional mode over APB, and a scan
# test does not expect memory contents. Setup stays timed.

set shift_macro_inputs {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *] -filter "direction == input"] {
    if {![regexp {/[rw]?clk$} [get_full_name $pin]]} {
        lappend shift_macro_inputs $pin
    }
}

# Memory writes during shift are discarded (see above), so the APB side
# has no hold check into the macros in this mode.
set_false_path -hold -from [get_clocks pclk] -to $shift_macro_inputs
