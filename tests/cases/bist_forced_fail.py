# the sticky BIST fail flop beside one L2 data macro has its data input tied high, so that
# macro fails every March run while the chip's function is unchanged
import own_check

FLOP = "u_core.u_l2.u_data2.bist_fail"


def mutate(text):
    for master, name, pins, (start, end) in own_check.instances(text):
        if master.startswith("sg13g2_sdf") and name.startswith("\\" + FLOP + "$") and pins.get("D"):
            body = text[start:end].replace(f".D({pins['D']})", ".D(1'b1)", 1)
            print(f"case: data input of {name} tied high")
            return text[:start] + body + text[end:]
    return text
