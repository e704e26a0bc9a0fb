#!/usr/bin/env python3
"""Derive the seven-layer ASAP7 set-up (M1 to M7) from the installed platform."""

import argparse
import gzip
import os
import re
import shutil
import sys
from pathlib import Path

TOP_LAYER = "M7"
VTS = {"LVT": "L", "SLVT": "SL"}
CORNERS = ("SS", "TT", "FF")
LIB_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
SRAM = "fakeram7_128x64"


def fail(message):
    print(f"derive_platform: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


# TECHNOLOGY LEF

BLOCK_START = re.compile(r"^(LAYER|VIA|VIARULE)\s+(\S+)")


def split_blocks(text):
    """Cut the LEF into top-level LAYER, VIA and VIARULE blocks and the text between them."""
    lines = text.splitlines(keepends=True)
    pieces = []
    index = 0
    while index < len(lines):
        match = BLOCK_START.match(lines[index])
        if not match:
            pieces.append(("text", None, None, [lines[index]]))
            index += 1
            continue
        kind, name = match.groups()
        end = re.compile(r"^END\s+" + re.escape(name) + r"\s*$")
        stop = index + 1
        while stop < len(lines) and not end.match(lines[stop]):
            stop += 1
        if stop == len(lines):
            fail(f"no END for {kind} {name}")
        pieces.append((kind, name, None, lines[index:stop + 1]))
        index = stop + 1
    return pieces


def layers_named(block_lines):
    names = set()
    for line in block_lines[1:]:
        match = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
        if match:
            names.add(match.group(1))
    return names


def trim_tech_lef(source, target):
    pieces = split_blocks(source.read_text())

    # Layer order as the LEF gives it, bottom up
    order = [name for kind, name, _, _ in pieces if kind == "LAYER"]
    if TOP_LAYER not in order:
        fail(f"{source} has no layer {TOP_LAYER}")
    removed = set(order[order.index(TOP_LAYER) + 1:])

    kept_pieces = []
    dropped = []
    skip_blank = False
    for kind, name, _, lines in pieces:
        if kind == "text":
            if skip_blank and lines[0].strip() == "":
                skip_blank = False
                continue
            skip_blank = False
            kept_pieces.append(lines)
            continue
        gone = (kind == "LAYER" and name in removed) or \
               (kind in ("VIA", "VIARULE") and layers_named(lines) & removed)
        if gone:
            dropped.append(f"{kind} {name}")
            skip_blank = True
            continue
        skip_blank = False
        kept_pieces.append(lines)

    target.write_text("".join("".join(lines) for lines in kept_pieces))
    kept = [name for name in order if name not in removed]
    return kept, sorted(removed), dropped


def verify_tech_lef(path, removed):
    text = path.read_text()
    for name in removed:
        if re.search(r"^\s*LAYER\s+" + re.escape(name) + r"\b", text, re.M):
            fail(f"{path} still names layer {name}")
    for name in ("M8", "M9", "V7", "V8"):
        if re.search(r"\b" + name + r"\b", re.sub(r"#.*", "", text)):
            fail(f"{path} still names {name}")


# TRACKS AND RC

def routing_layers(kept):
    return [name for name in kept if re.fullmatch(r"M\d+", name)]


def filter_tracks(source, target, metals):
    lines = []
    for line in source.read_text().splitlines():
        match = re.match(r"^\s*make_tracks\s+(\S+)", line)
        if match and match.group(1) not in metals:
            continue
        lines.append(line)
    target.write_text("\n".join(lines).strip() + "\n")
    return sorted({re.match(r"^\s*make_tracks\s+(\S+)", l).group(1)
                   for l in lines if l.strip().startswith("make_tracks")})


def filter_rc(source, target, kept):
    lines = []
    for line in source.read_text().splitlines():
        match = re.match(r"^\s*set_layer_rc\s+-(layer|via)\s+(\S+)", line)
        if match and match.group(2) not in kept:
            continue
        lines.append(line)
    target.write_text("\n".join(lines).strip() + "\n")
    return sorted({re.match(r"^\s*set_layer_rc\s+-\w+\s+(\S+)", l).group(1)
                   for l in lines if l.strip().startswith("set_layer_rc")})


# LIBERTY

def unpack_liberty(source, lib_dir):
    name = source.name[:-3] if source.suffix == ".gz" else source.name
    target = lib_dir / name
    if not target.exists() or target.stat().st_mtime < source.stat().st_mtime:
        if source.suffix == ".gz":
            with gzip.open(source, "rb") as packed, open(target, "wb") as plain:
                shutil.copyfileobj(packed, plain)
        else:
            shutil.copyfile(source, target)
    return target


def liberty_lists(kit, out):
    lib_dir = out / "lib"
    lib_dir.mkdir(exist_ok=True)
    lists = {}
    for corner in CORNERS:
        files = []
        for vt in VTS:
            for group in LIB_GROUPS:
                found = sorted((kit / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*"))
                if len(found) != 1:
                    fail(f"expected one {group} {vt} {corner} library, found {len(found)}")
                files.append(unpack_liberty(found[0], lib_dir))
        # RVT buffers only for the port drivers that the constraints name
        driver = sorted((kit / "lib" / "NLDM").glob(f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_*.lib*"))
        if len(driver) != 1:
            fail(f"expected one INVBUF RVT {corner} library, found {len(driver)}")
        files.append(unpack_liberty(driver[0], lib_dir))
        files.append(unpack_liberty(kit / "lib" / "NLDM" / f"{SRAM}.lib", lib_dir))
        lists[corner] = files
    return lists


# KLAYOUT

def klayout_tech(kit, out, removed, lef_files):
    source = (kit / "KLayout" / "asap7.lyt").read_text()
    gone = "|".join(sorted(removed, key=len, reverse=True))

    def keep_entry(match):
        entry = match.group(0)
        name = re.match(r"'(\S+?)(\.\w+)? :", entry)
        return "" if name and re.fullmatch(gone, name.group(1)) else entry

    text = re.sub(r"'[^']*'\s*;?", keep_entry, source)
    text = re.sub(r";\)", ")", text)
    text = "".join(line for line in text.splitlines(keepends=True)
                   if not re.search(r"<connection>.*\b(" + gone + r")\b", line)
                   and not re.search(r"<symbols>(" + gone + r")=", line))
    lef_xml = "".join(f"<lef-files>{path}</lef-files>" for path in lef_files)
    text = re.sub(r"<lef-files>.*?</lef-files>", lambda _: lef_xml, text, count=1)
    text = text.replace("<base-path>./platforms/asap7/KLayout/</base-path>", f"<base-path>{out}</base-path>")
    (out / "asap7_m7.lyt").write_text(text)
    shutil.copyfile(kit / "KLayout" / "asap7.lyp", out / "asap7.lyp")

    layer_map = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S).group(1)
    entries = [entry.strip("'") for entry in layer_map.split(";")]
    (out / "layers.map").write_text("".join(
        f"{name.strip()} {spec.strip()}\n" for name, spec in (entry.split(":") for entry in entries)))
    for name in removed:
        if re.search(rf"'{name}(\.\w+)? :|<symbols>{name}=", text):
            fail(f"KLayout technology still maps {name}")


# MAIN

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7"))
    parser.add_argument("--out", default="build/platform")
    args = parser.parse_args()

    kit = Path(args.kit).resolve()
    out = Path(args.out).absolute()
    if not (kit / "config.mk").is_file():
        fail(f"no ASAP7 platform at {kit}")
    (out / "lef").mkdir(parents=True, exist_ok=True)

    tech_source = kit / "lef" / "asap7_tech_1x_201209.lef"
    tech_lef = out / "lef" / "asap7_tech_1x_m7.lef"
    kept, removed, dropped = trim_tech_lef(tech_source, tech_lef)
    verify_tech_lef(tech_lef, removed)
    metals = routing_layers(kept)
    if metals[-1] != TOP_LAYER or len(metals) != 7:
        fail(f"routing layers left: {' '.join(metals)}")

    track_layers = filter_tracks(kit / "openRoad" / "make_tracks.tcl", out / "make_tracks.tcl", metals)
    rc_layers = filter_rc(kit / "setRC.tcl", out / "setRC.tcl", kept)
    if track_layers != sorted(metals):
        fail(f"tracks cover {' '.join(track_layers)}")
    shutil.copyfile(kit / "rcx_patterns.rules", out / "rcx_patterns.rules")

    cell_lefs = [kit / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in VTS.values()]
    sram_lef = kit / "lef" / f"{SRAM}.lef"
    for path in cell_lefs + [sram_lef]:
        if not path.is_file():
            fail(f"missing {path}")
    (out / "cell_lef.list").write_text("".join(f"{path}\n" for path in cell_lefs))
    cell_gds = [kit / "gds" / f"asap7sc7p5t_28_{tag}_220121a.gds" for tag in VTS.values()]
    for path in cell_gds:
        if not path.is_file():
            fail(f"missing {path}")
    (out / "cell_gds.list").write_text("".join(f"{path}\n" for path in cell_gds))
    (out / "macro_lef.list").write_text(f"{sram_lef}\n")

    lists = liberty_lists(kit, out)
    for corner, files in lists.items():
        (out / f"lib_{corner.lower()}.list").write_text("".join(f"{path}\n" for path in files))

    klayout_tech(kit, out, removed, [tech_lef] + cell_lefs + [sram_lef])

    # Variables for the flow and for make
    (out / "platform.tcl").write_text(
        f"set platform_tech_lef {{{tech_lef}}}\n"
        f"set platform_cell_lefs {{{' '.join(map(str, cell_lefs))}}}\n"
        f"set platform_macro_lefs {{{sram_lef}}}\n"
        + "".join(f"set platform_libs_{corner.lower()} {{{' '.join(map(str, files))}}}\n"
                  for corner, files in lists.items())
        + f"set platform_site asap7sc7p5t\n"
        f"set platform_tap_cell TAPCELL_ASAP7_75t_L\n"
        f"set platform_routing_layers {{{' '.join(metals)}}}\n")
    (out / "platform.mk").write_text(
        f"PLATFORM_TECH_LEF = {tech_lef}\n"
        f"PLATFORM_CELL_LEFS = {' '.join(map(str, cell_lefs))}\n"
        f"PLATFORM_MACRO_LEFS = {sram_lef}\n"
        + "".join(f"PLATFORM_LIBS_{corner} = {' '.join(map(str, files))}\n" for corner, files in lists.items())
        + f"PLATFORM_LAYER_MAP = {out / 'layers.map'}\n"
        f"PLATFORM_KLAYOUT_TECH = {out / 'asap7_m7.lyt'}\n")

    print(f"platform: {out}")
    print(f"layers kept: {' '.join(kept)}")
    print(f"layers removed: {' '.join(removed)}")
    print(f"vias and rules removed: {', '.join(dropped)}")
    print(f"routing layers: {' '.join(metals)} (tracks {' '.join(track_layers)}, rc {' '.join(rc_layers)})")
    print("liberty: " + ", ".join(f"{corner} {len(files)} files" for corner, files in lists.items()))


if __name__ == "__main__":
    main()
