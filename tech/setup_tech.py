#!/usr/bin/env python3

import argparse
import gzip
import hashlib
import os
import re
import shutil
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

VT_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP")
THREADS = 4

RULES = [
    ("below_x1", "drive below x1 (every xp size, HB*xp67 included)"),
    ("adder", "full and half adders (FAx1, HAxp5)"),
    ("majority", "majority cells (MAJ*)"),
    ("three_input_legs", "AOI, OAI, AO and OA with two or more three-input legs"),
    ("slvt_sequential", "SLVT flip-flops, latches and clock gates"),
]

CELL_NAME = re.compile(r"^(?P<base>.+?)x(?P<size>p?\d+(?:p\d+)?)(?:f|DC)?_ASAP7_75t_(?P<vt>SL|L|R|SRAM)$")
COMPOUND = re.compile(r"^(?:AOI|OAI|AO|OA)(?P<legs>\d+)$")
SEQUENTIAL_BODY = re.compile(r"\b(?:ff|latch|ff_bank|latch_bank|statetable)\s*\(|\bclock_gating_integrated_cell\s*:")
LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:\\.|[^"\\])*"|\bcell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{|\{|\}', re.S)
STOCK_LIBERTY = re.compile(r"^asap7sc7p5t_(?P<family>\w+?)_(?P<vt>LVT|RVT|SLVT|SRAM)_(?:FF|SS|TT)_nldm_(?P<date>\w+)\.lib(?:\.gz)?$")


def rules_matching(name, sequential):
    """Names of the rules that exclude a Liberty cell."""
    parts = CELL_NAME.match(name)
    if not parts:
        raise ValueError(f"cell name {name} does not follow the kit's naming")
    base, size, vt = parts["base"], parts["size"], parts["vt"]
    matched = []
    if size.startswith("p"):
        matched.append("below_x1")
    if base in ("FA", "HA"):
        matched.append("adder")
    if base.startswith("MAJ"):
        matched.append("majority")
    compound = COMPOUND.match(base)
    if compound and compound["legs"].count("3") >= 2:
        matched.append("three_input_legs")
    if vt == "SL" and sequential:
        matched.append("slvt_sequential")
    return matched


def read_text(path):
    if path.name.endswith(".gz"):
        with gzip.open(path, "rt", encoding="utf-8") as stream:
            return stream.read()
    return path.read_text(encoding="utf-8")


def write_text(path, text):
    if path.name.endswith(".gz"):
        with open(path, "wb") as raw, gzip.GzipFile(fileobj=raw, mode="wb", mtime=0, compresslevel=6) as stream:
            stream.write(text.encode("utf-8"))
    else:
        path.write_text(text, encoding="utf-8")


def cell_blocks(text):
    """Yield (name, start, end) of every cell group at library level."""
    depth = 0
    current = None
    for token in LIBERTY_TOKEN.finditer(text):
        lexeme = token.group(0)
        if lexeme.startswith("/*") or lexeme.startswith('"'):
            continue
        if lexeme == "}":
            depth -= 1
            if current and depth == 1:
                yield current[0], current[1], token.end()
                current = None
            if depth < 0:
                raise ValueError("unbalanced braces")
            continue
        if token.group(1) and depth == 1:
            current = (token.group(1), token.start())
        depth += 1
    if depth != 0:
        raise ValueError("unbalanced braces at end of file")


def filter_liberty(job):
    """Copy one Liberty file without its excluded cells; return the cells seen."""
    source, target = job
    text = read_text(source)
    lvt = STOCK_LIBERTY.match(source.name)["vt"] == "LVT"
    kept_text = []
    position = 0
    seen = {}
    for name, start, end in cell_blocks(text):
        matched = rules_matching(name, bool(SEQUENTIAL_BODY.search(text, start, end)))
        seen[name] = matched
        if not matched:
            # The clock tree builder takes its dummy loads from the inverters
            # marked as clock cells, else from every inverter of every Vt.
            if lvt and name.startswith("CKINVDC"):
                body = text.index("\n", text.index("{", start)) + 1
                kept_text.append(text[position:body])
                kept_text.append("    is_clock_cell : true;\n")
                position = body
            continue
        line_start = text.rfind("\n", 0, start) + 1
        if text[line_start:start].strip():
            line_start = start
        kept_text.append(text[position:line_start])
        position = end
        if text.startswith("\n", position):
            position += 1
    kept_text.append(text[position:])
    if not seen:
        raise ValueError(f"{source} holds no cell")
    write_text(target, "".join(kept_text))
    return str(source), seen


def lef_physical_cells(path):
    """Cells of a LEF whose class has no function (taps, fillers, decaps)."""
    found = []
    for name, cell_class in re.findall(r"^MACRO\s+(\S+)\s*\n\s*CLASS\s+([^;]+);", path.read_text(), re.M):
        if " ".join(cell_class.split()) in PHYSICAL_CLASSES:
            found.append(name)
    return found


def input_files(stock, script):
    files = [script, stock / "config.mk"]
    files += sorted(path for path in (stock / "lib").rglob("*") if path.is_file())
    files += sorted((stock / "lef").glob("asap7sc7p5t_28_*.lef"))
    return files


def content_hash(stock, script):
    digest = hashlib.sha256()
    for path in input_files(stock, script):
        digest.update(str(path.relative_to(stock) if stock in path.parents else path.name).encode())
        digest.update(path.read_bytes())
    for entry in sorted(stock.iterdir()):
        digest.update(entry.name.encode())
    return digest.hexdigest()


def edit_config(text, clock_buffers):
    """Adjust the stock config.mk for the approved list."""
    edits = [
        (
            "export DONT_USE_CELLS          = *x1p*_ASAP7* *xp*_ASAP7*\nexport DONT_USE_CELLS          += SDF* ICG*\n",
            "# The design's config.mk can replace this list\n"
            "export DONT_USE_CELLS          ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*\n",
        ),
        (
            "export VT_LIST = $(if $(strip $(ASAP7_USE_VT)), $(ASAP7_USE_VT), RVT)",
            "# Flops and the clock tree come from the first Vt, which must be LVT\n"
            "export VT_LIST = $(if $(strip $(ASAP7_USE_VT)), $(ASAP7_USE_VT), LVT RVT SLVT)",
        ),
        (
            "export ADDER_MAP_FILE          ?= $(PLATFORM_DIR)/yoSys/cells_adders_$(PRIMARY_VT_TAG).v\n",
            "# The kit's adder map instantiates FAx1 and HAxp5, which are not approved\n"
            "export ADDER_MAP_FILE          ?=\n"
            "export DFF_LIB_FILE            ?= $(firstword $($(CORNER)_$(LIB_MODEL)_DFF_LIB_FILE))\n",
        ),
    ]
    for old, new in edits:
        if text.count(old) != 1:
            raise ValueError(f"config.mk: expected exactly one line {old.splitlines()[0]!r}")
        text = text.replace(old, new)

    anchor = "export PRIMARY_VT_TAG = $(strip $(patsubst %VT, %, $(PRIMARY_VT)))\n"
    if text.count(anchor) != 1:
        raise ValueError("config.mk: PRIMARY_VT_TAG line not found")
    check = (
        "ifneq ($(PRIMARY_VT),LVT)\n"
        "  $(error The approved technology needs LVT first in ASAP7_USE_VT, got $(VT_LIST))\n"
        "endif\n"
    )
    text = text.replace(anchor, anchor + check)

    text += (
        "\n# Clock tree buffers of the approved technology, LVT only\n"
        f"export CTS_BUF_LIST ?= {' '.join(clock_buffers)}\n"
    )
    return text


def link_platform(stock, platform):
    for entry in sorted(stock.iterdir()):
        if entry.name in ("lib", "config.mk"):
            continue
        (platform / entry.name).symlink_to(entry.resolve())


def build(stock, out):
    # A flow may be reading the current platform, so the new one is built
    # beside it and swapped in by rename once it is complete.
    final = out / "asap7_approved"
    platform = out / "asap7_approved.new"
    if platform.exists():
        shutil.rmtree(platform)
    platform.mkdir(parents=True)
    link_platform(stock, platform)

    jobs = []
    links = []
    skipped = []
    for source in sorted(path for path in (stock / "lib").rglob("*") if not path.is_dir()):
        target = platform / source.relative_to(stock)
        target.parent.mkdir(parents=True, exist_ok=True)
        match = STOCK_LIBERTY.match(source.name)
        if source.is_symlink():
            links.append((source, target))
        elif match and (match["vt"] == "SRAM" or match["date"] == "FAKE"):
            skipped.append(source.name)
        elif match:
            jobs.append((source, target))
        else:
            target.symlink_to(source.resolve())

    with ProcessPoolExecutor(max_workers=THREADS) as pool:
        results = list(pool.map(filter_liberty, jobs))

    # Links inside the kit's lib folder must point at a filtered copy
    for source, target in links:
        pointed = Path(os.readlink(source))
        resolved = (source.parent / pointed).resolve()
        if not (platform / resolved.relative_to(stock)).exists():
            raise ValueError(f"{source} points at a file that was not carried over")
        target.symlink_to(pointed)

    # CELLS BY RULE
    verdict = {}
    for source, seen in results:
        for name, matched in seen.items():
            if name in verdict and verdict[name] != matched:
                raise ValueError(f"{name} is classified differently in {source}")
            verdict[name] = matched
    corners = {}
    for source, seen in results:
        match = STOCK_LIBERTY.match(Path(source).name)
        key = f"{match['family']} {match['vt']}"
        corners.setdefault(key, []).append(set(seen))
    for key, sets in corners.items():
        if any(cells != sets[0] for cells in sets):
            raise ValueError(f"{key}: the corners hold different cells")

    physical = []
    for vt, tag in VT_TAGS.items():
        lef = stock / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef"
        cells = lef_physical_cells(lef)
        if not cells:
            raise ValueError(f"{lef} holds no tap, filler or decap cell")
        physical += cells

    removed = sorted(name for name, matched in verdict.items() if matched)
    logic = sorted(name for name, matched in verdict.items() if not matched)
    approved = sorted(set(logic) | set(physical))

    clock_buffers = [name for name in logic if re.match(r"^BUFx\d+f?_ASAP7_75t_L$", name)]
    clock_buffers.sort(key=lambda name: int(re.match(r"BUFx(\d+)", name).group(1)))
    config = edit_config((stock / "config.mk").read_text(), clock_buffers)
    (platform / "config.mk").write_text(config)

    # SWAP IN
    retired = out / "asap7_approved.old"
    if retired.exists():
        shutil.rmtree(retired)
    if final.exists():
        final.rename(retired)
    platform.rename(final)
    if retired.exists():
        shutil.rmtree(retired)
    listing = out / "approved_cells.txt.new"
    listing.write_text(
        "# Approved cell masters, written by tech/setup_tech.py\n" + "".join(f"{name}\n" for name in approved)
    )
    listing.replace(out / "approved_cells.txt")

    # SUMMARY
    print(f"approved technology in {final}")
    print(f"{'rule':58s} masters")
    for key, label in RULES:
        count = sum(1 for matched in verdict.values() if key in matched)
        print(f"{label:58s} {count:7d}")
    print(f"{'removed (distinct masters, a master may match several rules)':58s} {len(removed):7d}")
    print(f"{'approved logic masters':58s} {len(logic):7d}")
    print(f"{'approved tap, filler and decap masters':58s} {len(physical):7d}")
    print(f"Liberty files filtered: {len(jobs)}, left out (SRAM Vt, multi-bit stand-ins): {len(skipped)}")
    print(f"clock tree buffers: {' '.join(clock_buffers)}")
    clock_inverters = [name for name in logic if re.match(r"^CKINVDC\w+_ASAP7_75t_L$", name)]
    print(f"clock cells for dummy loads: {len(clock_inverters)} LVT CKINVDC inverters")


def main():
    parser = argparse.ArgumentParser(description="Build the approved ASAP7 technology from the installed platform.")
    parser.add_argument("--platform", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--out", type=Path, default=Path("build/tech"))
    parser.add_argument("--force", action="store_true", help="rebuild even if the inputs are unchanged")
    args = parser.parse_args()

    stock = args.platform.resolve()
    script = Path(__file__).resolve()
    if not (stock / "config.mk").is_file():
        sys.exit(f"setup_tech: no ASAP7 platform at {stock}")
    args.out.mkdir(parents=True, exist_ok=True)

    stamp = args.out / "stamp"
    digest = content_hash(stock, script)
    if not args.force and stamp.is_file() and stamp.read_text().strip() == digest:
        if (args.out / "approved_cells.txt").is_file() and (args.out / "asap7_approved" / "config.mk").is_file():
            print(f"setup_tech: {args.out} is up to date")
            return
    stamp.unlink(missing_ok=True)
    try:
        build(stock, args.out)
    except ValueError as error:
        sys.exit(f"setup_tech: {error}")
    stamp.write_text(digest + "\n")


if __name__ == "__main__":
    main()
