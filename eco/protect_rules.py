# Hand-built parts of the channel protection patch, read by scripts/eco_patch.py
#
# The synthesis of the patched RTL folds each channel's new select into the last stages of
# its multiplier and the PROTECT read-back into the whole read mux, so copying those cones
# would rebuild far more than changed. Here each changed select becomes one mux in front
# of the register it feeds, and the read-back one gate in front of each read data flop.
# Every cell here is checked with the copied ones against the synthesis of the patched RTL.

CHANNELS_LOW = range(0, 4)
CHANNELS_HIGH = range(4, 8)
ENTRIES = 9
PROTECT_OFFSET = 0x4010


def register_name(stem):
    return stem.replace("[", r"\[").replace("]", r"\]").replace(".", r"\.") + r"\$.*"


# Bus accesses for the simulation
# A read or write of PROTECT needs one exact address and a handshake in one state, which
# random values almost never give together. So in every fourth simulated word the
# pixel side holds an access in its first state with the pipeline empty, at PROTECT's
# address, and in every fourth word the same at an address with one bit flipped, so
# that a decode of part of the address differs from the full one. Writes and reads
# take turns, and the other words stay random. hint(key, None) tells whether the
# source has hints at all.
ACCESS = {
    "u_config_regs.state[0]": 0, "u_config_regs.state[1]": 0, "u_config_regs.state[2]": 0,
    "u_cfg_cdc.busy": 0, "u_cfg_cdc.acknowledge": 0,
    "u_cfg_cdc.u_request_sync.stage2": 1, "u_cfg_cdc.u_fabric_up_sync.stage2": 1,
    "u_pixel_input.ready_q": 0,
}


def hint(key, word):
    register = key.split("$")[0]
    prefix = "u_ahb_slave.address["
    hinted = register.startswith(prefix) or register in ACCESS or register == "u_ahb_slave.write" \
        or register.startswith("u_pixel_input.stage_q[")
    if not hinted:
        return None
    if word is None:
        return True
    if word % 4 not in (1, 3):
        return None
    if register.startswith(prefix):
        bit = int(register[len(prefix):register.index("]")])
        address = PROTECT_OFFSET if word % 4 == 3 else PROTECT_OFFSET ^ (1 << (2 + (word // 4) % 13))
        return (address >> bit) & 1
    if register == "u_ahb_slave.write":
        return (word // 4) % 2
    if register.startswith("u_pixel_input.stage_q["):
        return 0
    return ACCESS[register]


def patch(api):
    channel = [api.q(register_name(f"u_ink_limiter.scale_channels_q[{bit}]")) for bit in range(64)]
    protect = [api.q(register_name(f"u_config_regs.protect[{n}]")) for n in range(8)]
    scale_pass = api.q(register_name("u_ink_limiter.scale_pass_q"))

    # Results of channels 4 to 7
    # Each result bit leaves the limiter on one net to the nine buffer entries. A mux after
    # that net's driver passes the channel unscaled when its PROTECT bit is set.
    result = {}
    for n in CHANNELS_HIGH:
        for bit in range(8 * n, 8 * n + 8):
            entry = api.register(register_name(f"u_pixel_output.g_entry[0].value[{bit}]"))
            result[bit] = api.function(api.values[api.pin_net(entry, "D")])
            selected = api.cell("sky130_fd_sc_hd__mux2_1", f"eco_result_select_{bit}",
                                A0=result[bit], A1=channel[bit], S=protect[n], X=None)
            for k in range(ENTRIES):
                api.rewire(api.register(register_name(f"u_pixel_output.g_entry[{k}].value[{bit}]")), "D", selected)

    # Results of channels 0 to 2
    for n in range(0, 3):
        for bit in range(8 * n, 8 * n + 8):
            flop = api.register(register_name(f"u_ink_limiter.low_result_q[{bit}]"))
            old = ("base", api.pin_net(flop, "D"))
            selected = api.cell("sky130_fd_sc_hd__mux2_1", f"eco_result_select_{bit}",
                                A0=old, A1=channel[bit], S=protect[n], X=None)
            api.rewire(flop, "D", selected)

    # Result of K
    # The base passes K unscaled and uses multiplier 3 for it in cycle 18 only through the
    # spare channel's select, whose input is the spare's channel when the pixel passes and
    # multiplier 3's product otherwise. A passing pixel or a set PROTECT bit selects K, so
    # that net serves as K's scaled value.
    select_k = api.cell("sky130_fd_sc_hd__or2_1", "eco_select_k", A=scale_pass, B=protect[3], X=None)
    for bit in range(24, 32):
        flop = api.register(register_name(f"u_ink_limiter.low_result_q[{bit}]"))
        selected = api.cell("sky130_fd_sc_hd__mux2_1", f"eco_result_select_{bit}",
                            A0=result[bit + 32], A1=channel[bit], S=select_k, X=None)
        api.rewire(flop, "D", selected)

    # Read-back of PROTECT
    # The read data flops load on the crossing's answer, which the base already computes.
    # They take PROTECT when the word offset is 0x004 and the access is not a table read in
    # its last state.
    def value(stem):
        return api.value(register_name(stem))

    state = [value(f"u_config_regs.state[{bit}]") for bit in range(3)]
    busy = value("u_cfg_cdc.busy")
    acknowledge = value("u_cfg_cdc.acknowledge")
    linked = value("u_cfg_cdc.u_request_sync.stage2") & value("u_cfg_cdc.u_fabric_up_sync.stage2")
    write = value("u_ahb_slave.write")
    register_space = value("u_ahb_slave.address[14]")
    accept = api.values["pix_in_valid"] & value("u_pixel_input.ready_q")
    in_flight = accept
    for bit in range(1, 20):
        in_flight = in_flight | value(f"u_pixel_input.stage_q[{bit}]")
    ones = api.ones

    def state_is(code):
        match = ones
        for bit in range(3):
            match = match & (state[bit] if (code >> bit) & 1 else ~state[bit])
        return match

    request = ~busy & ~acknowledge & linked
    abort = busy & ~linked
    stalled = write | ~register_space
    waiting = state_is(1) | (state_is(0) & request & stalled)
    register_write = waiting & ~in_flight & ~abort & write & register_space
    done = ~abort & ((state_is(0) & request & (~stalled | register_write)) | (state_is(1) & register_write)
                     | (state_is(2) & write) | state_is(4))
    answer = api.function((request | (busy & linked)) & done)

    address = [api.q(register_name(f"u_ahb_slave.address[{bit}]")) if bit >= 2 else None for bit in range(15)]
    state_pins = [api.q(register_name(f"u_config_regs.state[{bit}]")) for bit in range(3)]
    low_zero = api.cell("sky130_fd_sc_hd__nor4_1", "eco_offset_low", A=address[2], B=address[3], C=address[5],
                        D=address[6], Y=None)
    middle_zero = api.cell("sky130_fd_sc_hd__nor4_1", "eco_offset_middle", A=address[7], B=address[8],
                           C=address[9], D=address[10], Y=None)
    high_set = api.cell("sky130_fd_sc_hd__or3_1", "eco_offset_high", A=address[11], B=address[12], C=address[13],
                        X=None)
    last_table_state = api.cell("sky130_fd_sc_hd__nor3b_1", "eco_table_last", A=state_pins[1], B=state_pins[0],
                                C_N=state_pins[2], Y=None)
    not_selected = api.cell("sky130_fd_sc_hd__nand4_1", "eco_readback_answer", A=answer, B=address[4], C=low_zero,
                            D=middle_zero, Y=None)
    readback = api.cell("sky130_fd_sc_hd__nor3_1", "eco_readback_select", A=not_selected, B=high_set,
                        C=last_table_state, Y=None)
    # The base's read data is 0 whenever the read-back is selected, so an OR of the
    # selected PROTECT bit into it does the mux's work, and the base's late path through
    # the read mux passes one OR input instead of a mux.
    for bit in range(8):
        flop = api.register(register_name(f"u_cfg_cdc.read_data_q[{bit}]"))
        old = ("base", api.pin_net(flop, "D"))
        selected = api.cell("sky130_fd_sc_hd__a21o_1", f"eco_readback_{bit}", A1=readback, A2=protect[bit],
                            B1=old, X=None)
        api.rewire(flop, "D", selected)
