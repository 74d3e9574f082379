#!/usr/bin/env python3
import argparse
import os

HEADER = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frozen_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
VIAS 1 ;
    - VIA12_WIDE + RECT M1 ( -27 -11 ) ( 27 11 ) + RECT V1 ( -9 -9 ) ( 9 9 ) + RECT M2 ( -27 -9 ) ( 27 9 ) ;
END VIAS
"""

# the tie net gives up the via at 2000 1000 to net a, which sits on the same M1 pad, and gains
# one at 1500 1000; b gains a via, c changes on M2 alone, d widens the pad of its via, and the
# router moves one via of e, which the ECO does not route
BASE_NETS = {
    "tie": "( tie L ) ( spare_1 A ) ( spare_1 B ) + USE SIGNAL\n"
           "      + ROUTED M2 ( 1000 1000 ) ( 2000 * )\n"
           "      NEW M1 ( 1000 1000 ) VIA12\n"
           "      NEW M1 ( 2000 1000 ) VIA12",
    "a": "( u1 Y ) ( u2 A ) + USE SIGNAL\n"
         "      + ROUTED M2 ( 3000 2000 ) ( 4000 * )\n"
         "      NEW M1 ( 3000 2000 ) VIA12\n"
         "      NEW M1 ( 4000 2000 ) VIA12",
    "b": "( u3 Y ) ( u4 A ) + USE SIGNAL\n"
         "      + ROUTED M2 ( 5000 3000 ) ( 6000 * )\n"
         "      NEW M1 ( 5000 3000 ) VIA12\n"
         "      NEW M1 ( 6000 3000 ) VIA12",
    "c": "( u5 Y ) ( u6 A ) + USE SIGNAL\n"
         "      + ROUTED M2 ( 7000 5000 ) ( 8000 * )\n"
         "      NEW M1 ( 7000 5000 ) VIA12\n"
         "      NEW M1 ( 8000 5000 ) VIA12",
    "d": "( u7 Y ) ( u8 A ) + USE SIGNAL\n"
         "      + ROUTED M2 ( 2000 7000 ) ( 3000 * )\n"
         "      NEW M1 ( 2000 7000 ) VIA12\n"
         "      NEW M1 ( 3000 7000 ) VIA12",
    "e": "( u10 Y ) ( u11 A ) + USE SIGNAL\n"
         "      + ROUTED M2 ( 8000 9000 ) ( 9000 * )\n"
         "      NEW M1 ( 8000 9000 ) VIA12\n"
         "      NEW M1 ( 9000 9000 ) VIA12",
}

ECO_NETS = {
    "tie": "( tie L ) ( spare_1 A ) + USE SIGNAL\n"
           "      + ROUTED M2 ( 1000 1000 ) ( 1500 * )\n"
           "      NEW M1 ( 1000 1000 ) VIA12\n"
           "      NEW M1 ( 1500 1000 ) VIA12",
    "a": "( u1 Y ) ( u2 A ) ( spare_1 B ) + USE SIGNAL\n"
         "      + ROUTED M2 ( 3000 2000 ) ( 4000 * )\n"
         "      NEW M3 ( 2000 1000 ) ( * 2000 )\n"
         "      NEW M2 ( 2000 1000 ) VIA23\n"
         "      NEW M1 ( 3000 2000 ) VIA12\n"
         "      NEW M1 ( 4000 2000 ) VIA12\n"
         "      NEW M1 ( 2000 1000 ) VIA12",
    "b": "( u3 Y ) ( u4 A ) ( u9 A ) + USE SIGNAL\n"
         "      + ROUTED M2 ( 5000 3000 ) ( 6500 * )\n"
         "      NEW M1 ( 5000 3000 ) VIA12\n"
         "      NEW M1 ( 6000 3000 ) VIA12\n"
         "      NEW M1 ( 6500 3000 ) VIA12",
    "c": "( u5 Y ) ( u6 A ) + USE SIGNAL\n"
         "      + ROUTED M2 ( 7000 5000 ) ( 7500 * )\n"
         "      NEW M3 ( 7500 5000 ) ( * 5500 )\n"
         "      NEW M2 ( 7500 5000 ) VIA23\n"
         "      NEW M2 ( 7500 5500 ) VIA23\n"
         "      NEW M2 ( 7500 5500 ) ( 8000 * )\n"
         "      NEW M2 ( 8000 5500 ) ( * 5000 )\n"
         "      NEW M1 ( 7000 5000 ) VIA12\n"
         "      NEW M1 ( 8000 5000 ) VIA12",
    "d": "( u7 Y ) ( u8 A ) + USE SIGNAL\n"
         "      + ROUTED M2 ( 2000 7000 ) ( 3000 * )\n"
         "      NEW M1 ( 2000 7000 ) VIA12_WIDE\n"
         "      NEW M1 ( 3000 7000 ) VIA12",
    "e": "( u10 Y ) ( u11 A ) + USE SIGNAL\n"
         "      + ROUTED M2 ( 8000 9000 ) ( 9000 * )\n"
         "      NEW M2 ( 9000 9000 ) ( * 8964 )\n"
         "      NEW M1 ( 8000 9000 ) VIA12\n"
         "      NEW M1 ( 9000 8964 ) VIA12",
}

REPORT = "nets routed again: 5\n  tie\n  a\n  b\n  c\n  d\n"


def def_text(nets):
    body = "".join(f"    - {name} {text} ;\n" for name, text in nets.items())
    return f"{HEADER}NETS {len(nets)} ;\n{body}END NETS\nEND DESIGN\n"


def config_text(base, eco, names):
    listed = ", ".join(f'"{name}"' for name in names)
    return (f'[files]\ndef = "{eco}"\n\n[frozen]\nstart = "{base}"\nlayers = ["V0", "M1"]\n'
            f"except = [{listed}]\n")


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)
    print(f"make_cases: wrote {path}")


def main():
    parser = argparse.ArgumentParser(description="Write the frozen exceptions' DEF pair, ECO reports and configurations.")
    parser.add_argument("--out", required=True, help="folder for the cases, relative to the project's root")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    def path(name):
        return os.path.join(args.out, name)

    write(path("base.def"), def_text(BASE_NETS))
    write(path("eco.def"), def_text(ECO_NETS))

    # eco.rpt sits beside the B1 DEF, where the script looks for it
    write(path("eco.rpt"), REPORT)

    # each broken input in a folder of its own, beside its own copy of the report
    broken = {
        "no_report": (def_text(ECO_NETS), "nets routed: 5\n"),
        "unrouted": (def_text(ECO_NETS), "nets routed again: 4\n  tie\n  a\n  c\n  d\n"),
        "moved_wire": (def_text(dict(ECO_NETS, e=ECO_NETS["e"] + "\n      NEW M1 ( 9000 8964 ) ( * 9000 )")), REPORT),
        "unread_point": (def_text(dict(ECO_NETS, b=ECO_NETS["b"].replace("( 6500 3000 ) VIA12", "( 6500 ) VIA12"))),
                         REPORT),
        "unknown_via": (def_text(dict(ECO_NETS, b=ECO_NETS["b"].replace("( 6500 3000 ) VIA12", "( 6500 3000 ) VIA12_TALL"))),
                        REPORT),
    }
    for case, (text, report) in broken.items():
        os.makedirs(path(case), exist_ok=True)
        write(path(f"{case}/eco.def"), text)
        write(path(f"{case}/eco.rpt"), report)

    right = ["tie", "b", "d", "e"]
    eco = path("eco.def")
    base = path("base.def")
    cases = {
        "right": (base, eco, right),
        "by_net": (base, eco, ["tie", "a", "b", "d", "e"]),
        "missing": (base, eco, ["tie", "b"]),
        "reordered": (base, eco, ["b", "tie", "d", "e"]),
        "no_base": (path("absent.def"), eco, right),
        "no_report": (base, path("no_report/eco.def"), right),
        "unrouted": (base, path("unrouted/eco.def"), right),
        "moved_wire": (base, path("moved_wire/eco.def"), right),
        "unread_point": (base, path("unread_point/eco.def"), right),
        "unknown_via": (base, path("unknown_via/eco.def"), right),
    }
    for name, (start, final, names) in cases.items():
        write(path(f"{name}.toml"), config_text(start, final, names))


if __name__ == "__main__":
    main()
