#!/usr/bin/env python3
# Hand-off views of ldpc_decoder and ldpc_partition

import argparse
import hashlib
import re
import shutil
import sys
from pathlib import Path

TOP = "ldpc_decoder"
PARTITION = "ldpc_partition"
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
CHUNK = 1 << 22
MEGABYTE = 1e6
SPEF_NOTE = "one extraction, used at every corner"

# A GDS structure named ldpc_partition: the STRNAME record with its 14-character name
PARTITION_STRUCTURE = bytes([0, 4 + len(PARTITION), 6, 6]) + PARTITION.encode()

# The mode block that both SDC files open with
MODE_BLOCK = re.compile(r"^set (\w+) flow\n"
                        r"if \{\[info exists ::env\(SIGNOFF_MODE\)\]\} \{\n"
                        r"[ \t]*set \1 \$::env\(SIGNOFF_MODE\)\n"
                        r"\}\n", re.M)


def say(message):
    print(f"handoff: {message}", flush=True)


def stop(message, lines=()):
    print(f"handoff: FAIL: {message}", file=sys.stderr)
    for line in lines:
        print(f"  {line}", file=sys.stderr)
    sys.exit(1)


def head(path, size=65536):
    with open(path, "rb") as file:
        return file.read(size).decode("latin-1")


class Item:
    def __init__(self, name, level, source, corner="-", mode="-", note=""):
        self.name = name
        self.level = level
        self.source = Path(source)
        self.corner = corner
        self.mode = mode
        self.note = note
        self.text = None
        self.size = 0
        self.sha256 = ""


def plan(partition_build, top_build, partition_sdc, top_sdc):
    items = [
        Item(f"{TOP}/{TOP}.gds", TOP, top_build / "6_final.gds", note="block GDS, the six partitions merged"),
        Item(f"{PARTITION}/{PARTITION}.gds", PARTITION, partition_build / "6_final.gds", note="partition GDS"),
        Item(f"{PARTITION}/{PARTITION}.lef", PARTITION, partition_build / "views" / f"{PARTITION}.lef",
             note="abstract"),
    ]
    for corner in CORNERS:
        items.append(Item(f"{PARTITION}/{PARTITION}_{corner}.lib", PARTITION,
                          partition_build / "views" / f"{PARTITION}_{corner}.lib", corner=corner))
    for level, build in ((TOP, top_build), (PARTITION, partition_build)):
        items.append(Item(f"{level}/{level}.v", level, build / "6_final.v", note="final netlist"))
        items.append(Item(f"{level}/{level}.spef", level, build / "6_final.spef", corner="all", note=SPEF_NOTE))
    for level, sdc in ((TOP, top_sdc), (PARTITION, partition_sdc)):
        for mode in MODES:
            items.append(Item(f"{level}/{level}_{mode}.sdc", level, sdc, mode=mode))
    return items


# Check every input before anything is written
def check_inputs(items):
    faults = []
    for source in dict.fromkeys(item.source for item in items):
        if not source.is_file():
            faults.append(f"{source}: missing")
        elif source.stat().st_size == 0:
            faults.append(f"{source}: empty")
    if faults:
        stop("inputs missing or empty, so nothing was written", faults)

    for item in items:
        text = head(item.source)
        suffix = item.source.suffix
        if suffix == ".gds" and not text.startswith("\x00\x06\x00\x02"):
            faults.append(f"{item.source}: does not begin with a GDS header record")
        elif suffix == ".lef" and not re.search(rf"^MACRO {PARTITION}\s*$", text, re.M):
            faults.append(f"{item.source}: holds no MACRO {PARTITION}")
        elif suffix == ".lib":
            wanted = f"{PARTITION}_{item.corner}"
            if not re.match(rf"\s*library \({wanted}\)", text):
                faults.append(f"{item.source}: is not the library {wanted}")
            voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
            temperature = re.search(r"nom_temperature\s*:\s*(-?[0-9.]+)", text)
            item.note = "written with scan_en free, for both modes"
            if voltage and temperature:
                item.note = f"{float(voltage.group(1)):g} V, {float(temperature.group(1)):g} C, {item.note}"
        elif suffix == ".v" and not re.search(rf"^module {item.level}\b", text, re.M):
            faults.append(f"{item.source}: has no module {item.level}")
        elif suffix == ".spef" and f'*DESIGN "{item.level}"' not in text:
            faults.append(f"{item.source}: is not the parasitics of {item.level}")
    if faults:
        stop("an input is not what its name says, so nothing was written", faults)


# Warn when the files may not come from one partition
# Modification times are all there is to go by, since the top's GDS does not name the partition layout it merged.
def check_order(partition_build, top_build):
    warnings = []
    pairs = (
        (top_build / "6_final.gds", partition_build / "6_final.gds", "the block GDS may hold an older partition"),
        (partition_build / "views" / f"{PARTITION}_slow.lib", partition_build / "6_final.v",
         "the partition's views may come from an older netlist"),
    )
    for later, earlier, meaning in pairs:
        if later.stat().st_mtime < earlier.stat().st_mtime:
            warnings.append(f"{later} is older than {earlier}: {meaning}")
    for warning in warnings:
        say(f"warning: {warning}")
    return warnings


# Fix each SDC's mode
# Both SDC files take their mode from SIGNOFF_MODE and fall back to the flow mode, so each hand-off copy has the
# mode written in, and a changed mode block stops the run instead of handing off the flow mode.
def mode_sdc(item):
    text = item.source.read_text()
    blocks = MODE_BLOCK.findall(text)
    if len(blocks) != 1:
        stop(f"{item.source}: found {len(blocks)} SIGNOFF_MODE blocks where one was expected; "
             "the mode of its hand-off copies cannot be set")
    text = MODE_BLOCK.sub(f"set {blocks[0]} {item.mode}\n", text)
    if "SIGNOFF_MODE" in text:
        stop(f"{item.source}: reads SIGNOFF_MODE outside its mode block")
    item.text = f"# {item.mode} mode, written by scripts/handoff.py from {item.source}\n" + text
    sources = re.findall(r"^\s*source\s+(\S+)", text, re.M)
    item.note = f"mode fixed to {item.mode}" + "".join(f"; sources {path}" for path in sources)


def write_text(item, target):
    data = item.text.encode()
    target.write_bytes(data)
    item.size = len(data)
    item.sha256 = hashlib.sha256(data).hexdigest()


# Copy a file and hash it in one pass, looking for a byte string on the way
def copy(item, target, needle=None):
    digest = hashlib.sha256()
    found = needle is None
    tail = b""
    with open(item.source, "rb") as source, open(target, "wb") as output:
        while chunk := source.read(CHUNK):
            digest.update(chunk)
            output.write(chunk)
            if not found:
                found = needle in tail + chunk
                tail = chunk[-len(needle):]
    item.size = target.stat().st_size
    item.sha256 = digest.hexdigest()
    if item.size != item.source.stat().st_size:
        stop(f"{item.source} changed size while it was copied")
    return found


def write_manifest(items, path, partition_build, top_build, warnings):
    lines = [f"# Hand-off of {TOP}, written by scripts/handoff.py from {top_build} and {partition_build}"]
    lines += [f"# warning: {warning}" for warning in warnings]
    lines.append("\t".join(("file", "level", "corner", "mode", "bytes", "sha256", "source", "note")))
    for item in items:
        lines.append("\t".join((item.name, item.level, item.corner, item.mode, str(item.size), item.sha256,
                                str(item.source), item.note)))
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="collect the final views of both levels for the chip integrator")
    parser.add_argument("--partition-build", type=Path, required=True, help="the partition's build folder")
    parser.add_argument("--top-build", type=Path, required=True, help="the top's build folder")
    parser.add_argument("--partition-sdc", type=Path, required=True, help="the partition's constraints")
    parser.add_argument("--top-sdc", type=Path, required=True, help="the top's constraints")
    parser.add_argument("--out", type=Path, required=True, help="hand-off folder, replaced as a whole")
    arguments = parser.parse_args()

    items = plan(arguments.partition_build, arguments.top_build, arguments.partition_sdc, arguments.top_sdc)
    say(f"checking {len(items)} files from {arguments.top_build}, {arguments.partition_build} and the SDCs")
    check_inputs(items)
    warnings = check_order(arguments.partition_build, arguments.top_build)
    for item in items:
        if item.mode != "-":
            mode_sdc(item)

    # Write into a folder of its own and swap it in at the end, so a failed run leaves no half hand-off
    out = arguments.out
    if out.exists() and any(out.iterdir()) and not (out / "MANIFEST.tsv").is_file():
        stop(f"{out} holds files but no MANIFEST.tsv, so it is not a hand-off folder to replace")
    partial = out.with_name(out.name + ".partial")
    if partial.exists():
        shutil.rmtree(partial)
    partial.mkdir(parents=True)
    needed = sum(item.source.stat().st_size for item in items if item.text is None)
    free = shutil.disk_usage(partial).free
    if needed > free:
        shutil.rmtree(partial)
        stop(f"{needed / MEGABYTE:,.0f} MB to copy and {free / MEGABYTE:,.0f} MB free under {out.parent}")

    # Write the views
    for item in items:
        target = partial / item.name
        target.parent.mkdir(exist_ok=True)
        if item.text is not None:
            say(f"writing {item.name} ({item.mode} mode of {item.source})")
            write_text(item, target)
            continue
        say(f"copying {item.source} ({item.source.stat().st_size / MEGABYTE:,.1f} MB) to {item.name}")
        needle = PARTITION_STRUCTURE if item.name == f"{TOP}/{TOP}.gds" else None
        if not copy(item, target, needle):
            shutil.rmtree(partial)
            stop(f"{item.source} holds no {PARTITION} structure, so the partitions are not merged in")
        say(f"  sha256 {item.sha256}")

    # Write the manifest and swap the folder in
    write_manifest(items, partial / "MANIFEST.tsv", arguments.partition_build, arguments.top_build, warnings)
    if out.exists():
        shutil.rmtree(out)
    partial.rename(out)
    total = sum(item.size for item in items)
    say(f"wrote {len(items)} files ({total / MEGABYTE:,.1f} MB) and MANIFEST.tsv into {out}")
    if warnings:
        say(f"done with {len(warnings)} warnings above")


if __name__ == "__main__":
    main()
