#!/usr/bin/env python3
"""Copy a hand-off view with the block's cell renamed.

A derivative is built from the same RTL, so its layout keeps the top module's
name (buyo_cfr). Its views go out under the derivative's own cell name, which
this script writes into the LEF abstract, the netlist, the SPEF and the GDS.
With equal names the file is copied as it is. The GDS needs KLayout's Python
module.
"""

import argparse
import re
import shutil
import sys
from pathlib import Path


class Failure(Exception):
    pass


def substitute(text, pattern, replacement, path, count=1):
    text, found = re.subn(pattern, replacement, text, flags=re.M)
    if found != count:
        raise Failure(f"{found} matches of '{pattern}' in {path}, not {count}")
    return text


def rename_lef(text, old, new, path):
    text = substitute(text, rf"^MACRO\s+{re.escape(old)}\s*$", f"MACRO {new}", path)
    return substitute(text, rf"^END\s+{re.escape(old)}\s*$", f"END {new}", path)


def rename_netlist(text, old, new, path):
    modules = re.findall(r"^\s*module\s+\\?(\S+?)\s*\(", text, re.M)
    if modules != [old]:
        raise Failure(f"modules {modules} in {path}, not only {old}")
    return substitute(text, rf"^(\s*module\s+)\\?{re.escape(old)}(\s*\()", rf"\g<1>{new}\2", path)


def rename_spef(source, target, old, new):
    """Only the header names the design, so the rest is copied in blocks."""
    with open(source, "rb") as reader, open(target, "wb") as writer:
        header = reader.read(4096).decode("ascii", "replace")
        end = header.find("*NAME_MAP")
        if end < 0:
            raise Failure(f"no *NAME_MAP in the first 4 kB of {source}")
        renamed = substitute(header[:end], rf'^\*DESIGN\s+"{re.escape(old)}"\s*$', f'*DESIGN "{new}"', source)
        writer.write(renamed.encode("ascii"))
        reader.seek(len(header[:end].encode("ascii")))
        shutil.copyfileobj(reader, writer, 1 << 20)


def rename_gds(source, target, old, new):
    try:
        import klayout.db as kdb
    except ImportError:
        raise Failure("KLayout's Python module is not available to this interpreter")
    layout = kdb.Layout()
    layout.read(str(source))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [old]:
        raise Failure(f"top cells {tops} in {source}, not only {old}")
    if layout.cell(new) is not None:
        raise Failure(f"{source} already has a cell named {new}")
    layout.top_cell().name = new
    layout.write(str(target))

    check = kdb.Layout()
    check.read(str(target))
    tops = [cell.name for cell in check.top_cells()]
    if tops != [new]:
        raise Failure(f"top cells {tops} in {target} after renaming")


TEXT_RENAMES = {".lef": rename_lef, ".v": rename_netlist}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("--old", required=True, help="cell name in the source")
    parser.add_argument("--new", required=True, help="cell name of the view")
    args = parser.parse_args()

    suffix = args.source.suffix.lower()
    try:
        if not args.source.is_file():
            raise Failure(f"can't read {args.source}")
        if suffix not in TEXT_RENAMES and suffix not in (".gds", ".spef"):
            raise Failure(f"no rule for {suffix} files")
        temporary = args.target.with_name(f"{args.target.stem}.new{args.target.suffix}")
        if args.old == args.new:
            shutil.copyfile(args.source, temporary)
        elif suffix == ".gds":
            rename_gds(args.source, temporary, args.old, args.new)
        elif suffix == ".spef":
            rename_spef(args.source, temporary, args.old, args.new)
        else:
            text = args.source.read_text()
            temporary.write_text(TEXT_RENAMES[suffix](text, args.old, args.new, args.source))
        temporary.replace(args.target)
    except (Failure, OSError, UnicodeError) as error:
        print(f"rename views: {error}")
        return 1
    print(f"rename views: {args.target} ({args.new})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
