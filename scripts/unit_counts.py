#!/usr/bin/env python3
"""Cells, registers and macros per top-level unit of a hierarchical netlist."""
import re
import sys

MACROS = {"fakeram7_64x256", "fakeram7_256x32", "fakeram_256x64", "fakeregfile_64x64"}
REGISTER = re.compile(r"(S?DFF|DHL|DLL|ASYNC)")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign"}


def read_modules(text):
    modules = {}
    for match in re.finditer(r"^module\s+(\S+?)\s*\((.*?)^endmodule", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        instances = re.findall(r"^\s+(\\?[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", body, re.M)
        modules[name.lstrip("\\")] = [(cell.lstrip("\\"), instance.lstrip("\\"))
                                      for cell, instance in instances if cell not in KEYWORDS]
    return modules


def count(modules, name):
    cells = registers = macros = 0
    for cell, _ in modules[name]:
        if cell in modules:
            below = count(modules, cell)
            cells, registers, macros = cells + below[0], registers + below[1], macros + below[2]
        else:
            cells += 1
            if cell in MACROS:
                macros += 1
            elif REGISTER.match(cell):
                registers += 1
    return cells, registers, macros


def main():
    modules = read_modules(open(sys.argv[1]).read())
    if not modules:
        sys.exit(f"no module read from {sys.argv[1]}")
    used = {cell for instances in modules.values() for cell, _ in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        sys.exit(f"expected one top module, found {tops}")
    print(f"{'instance':32} {'module':28} {'cells':>8} {'registers':>9} {'macros':>6}")
    between = [0, 0, 0]
    for cell, instance in modules[tops[0]]:
        if cell in modules:
            print(f"{instance:32} {cell:28} {count(modules, cell)[0]:8} {count(modules, cell)[1]:9} "
                  f"{count(modules, cell)[2]:6}")
        else:
            between[0] += 1
            if cell in MACROS:
                between[2] += 1
            elif REGISTER.match(cell):
                between[1] += 1
    print(f"{'top level, between units':61} {between[0]:8} {between[1]:9} {between[2]:6}")
    total = count(modules, tops[0])
    print(f"{'total':61} {total[0]:8} {total[1]:9} {total[2]:6}")


if __name__ == "__main__":
    main()
