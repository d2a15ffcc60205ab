#!/usr/bin/env python3
# ==============================================================================
# pair_spef.py             Joined pass-through nets of two abutted slices
# ==============================================================================

# Each slice's SPEF stops at its port, so a timer that reads the two copies
# alone leaves the eastern half of every pass_link net unjoined to its
# driver. Each top net here is the western half, the wire across the gap and
# the eastern half, with couplings taken to ground as the timer takes them.

import argparse
import re
import sys


def parse(path):
    header = []
    names = {}
    nets = {}
    with open(path) as spef:
        section = "header"
        current = None
        for line in spef:
            if section == "header":
                if line.startswith("*NAME_MAP"):
                    section = "names"
                    continue
                header.append(line)
                continue
            if section == "names":
                if line.startswith("*") and not line.startswith("*D_NET") and " " in line.strip():
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
                    continue
                if not line.strip():
                    continue
                if not line.startswith("*D_NET"):
                    # Ports, power nets and the like lie between the map and the nets.
                    continue
                section = "nets"
            if section == "nets":
                if line.startswith("*D_NET"):
                    ref = line.split()[1]
                    name = names.get(ref, ref)
                    current = [line] if re.fullmatch(r"pass_(east|west)\[\d+\]", name) else None
                    if current is not None:
                        nets[name] = current
                elif current is not None:
                    current.append(line)
                    if line.startswith("*END"):
                        current = None
    return header, names, nets


def half(lines, names, net_ref, port, instance, base, prefix):
    port_node = f"{prefix}:{base + 99999}"

    def node(text):
        if text == port:
            return port_node
        ref, _, pin = text.rpartition(":")
        if ref == net_ref:
            return f"{prefix}:{base + int(pin)}"
        if ref.startswith("*") and ref in names:
            return f"{instance}/{names[ref]}:{pin}"
        raise ValueError(f"unknown node {text} in {port}")

    pins = set()

    def is_own(text):
        return text == port or text.rpartition(":")[0] == net_ref or text in pins

    caps, ress, conn = [], [], []
    section = None
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("*CONN", "*CAP", "*RES"):
            section = fields[0]
            continue
        if fields[0] == "*END":
            break
        if section == "*CONN":
            if fields[0] == "*I":
                ref, _, pin = fields[1].rpartition(":")
                pins.add(fields[1])
                conn.append(f"*I {instance}/{names[ref]}:{pin} {' '.join(fields[2:])}")
            elif fields[0] != "*P":
                raise ValueError(f"unparsed connection line in {port}: {line.strip()}")
        elif section == "*CAP":
            if len(fields) == 3:
                caps.append((node(fields[1]), float(fields[2])))
            elif len(fields) == 4:
                # A coupling to another net: only this net's node is kept.
                own = [text for text in fields[1:3] if is_own(text)]
                if len(own) != 1:
                    raise ValueError(f"coupling without one node of {port}: {line.strip()}")
                caps.append((node(own[0]), float(fields[3])))
            else:
                raise ValueError(f"unparsed capacitance line in {port}: {line.strip()}")
        elif section == "*RES":
            if len(fields) != 4:
                raise ValueError(f"unparsed resistance line in {port}: {line.strip()}")
            ress.append((node(fields[1]), node(fields[2]), float(fields[3])))
        else:
            raise ValueError(f"line outside a section in {port}: {line.strip()}")
    return conn, caps, ress, port_node


def main():
    parser = argparse.ArgumentParser(description="Joined pass-through nets of two abutted slices")
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("--gap", type=float, default=0.270, help="gap between the copies, um")
    parser.add_argument("--ohm-per-um", type=float, default=20.3083, help="M4 resistance")
    parser.add_argument("--ff-per-um", type=float, default=0.189434, help="M4 capacitance")
    args = parser.parse_args()

    header, names, nets = parse(args.spef)
    bits = sorted(int(n[10:-1]) for n in nets if n.startswith("pass_east["))
    if not bits or bits != list(range(len(bits))):
        sys.exit(f"pair_spef: pass_east nets missing in {args.spef}")
    for bit in bits:
        if f"pass_west[{bit}]" not in nets:
            sys.exit(f"pair_spef: pass_west[{bit}] missing in {args.spef}")
    reverse = {v: k for k, v in names.items()}

    with open(args.out, "w") as out:
        for line in header:
            if line.startswith("*DESIGN "):
                line = '*DESIGN "pair_top"\n'
            out.write(line)
        out.write("\n")
        gap_r = args.gap * args.ohm_per_um
        gap_c = args.gap * args.ff_per_um * 1e-3  # pF
        for bit in bits:
            top = f"pass_link[{bit}]"
            east = f"pass_east[{bit}]"
            west = f"pass_west[{bit}]"
            w_conn, w_caps, w_ress, w_port = half(nets[east], names, reverse[east], east, "u_w", 0, top)
            e_conn, e_caps, e_ress, e_port = half(nets[west], names, reverse[west], west, "u_e", 200000, top)
            caps = w_caps + e_caps + [(w_port, gap_c / 2), (e_port, gap_c / 2)]
            ress = w_ress + e_ress + [(w_port, e_port, gap_r)]
            total = sum(c for _, c in caps)
            out.write(f"*D_NET {top} {total:.6g}\n*CONN\n")
            for line in w_conn + e_conn:
                out.write(line + "\n")
            out.write("*CAP\n")
            for index, (node, value) in enumerate(caps, 1):
                out.write(f"{index} {node} {value:.6g}\n")
            out.write("*RES\n")
            for index, (first, second, value) in enumerate(ress, 1):
                out.write(f"{index} {first} {second} {value:.6g}\n")
            out.write("*END\n\n")
    print(f"pair_spef: {len(bits)} nets written to {args.out}")


if __name__ == "__main__":
    main()
