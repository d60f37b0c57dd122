# the sticky BIST fail flop beside L1I way 0 has its data input tied low, so the March test
# cannot see a fault in that macro and the faulted run ends with a pass
import own_check

FLOP = "u_core.u_l1i.u_way0.bist_fail"


def mutate(text):
    for master, name, pins, (start, end) in own_check.instances(text):
        if master.startswith("sg13g2_sdf") and name.startswith("\\" + FLOP + "$") and pins.get("D"):
            body = text[start:end].replace(f".D({pins['D']})", ".D(1'b0)", 1)
            print(f"case: data input of {name} tied low")
            return text[:start] + body + text[end:]
    return text
