#!/usr/bin/env python3
"""Source tree that runs the RTL beside a reference revision's RTL under the bench."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECKER = "lockstep_check"
UNIT_KEYWORDS = ("module", "macromodule", "interface", "program", "package", "primitive")
END_KEYWORDS = ("endmodule", "endinterface", "endprogram", "endpackage", "endprimitive")
DIRECTIONS = ("input", "output", "inout")

# TOKENS
# Comments, strings, compiler directives and escaped names pass through
# untouched; only plain identifiers are candidates for renaming.
TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<directive>`[A-Za-z_]\w*)
  | (?P<escaped>\\\S+)
  | (?P<ident>[A-Za-z_][\w$]*)
  | (?P<number>\d[\d_]*(?:\.\d+)?(?:\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+)?|'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+)
  | (?P<space>\s+)
  | (?P<other>.)
""", re.S | re.X)


def tokens(text):
    return [(m.lastgroup, m.group()) for m in TOKEN.finditer(text)]


def significant(toks):
    """Indexes of the tokens that are not space or comment."""
    return [i for i, (kind, _) in enumerate(toks) if kind not in ("space", "comment")]


def definitions(text):
    """Names of the design units that a source defines."""
    toks = tokens(text)
    sig = significant(toks)
    names = []
    for n, i in enumerate(sig[:-1]):
        if toks[i][0] == "ident" and toks[i][1] in UNIT_KEYWORDS:
            j = n + 1
            # module automatic|static name
            if toks[sig[j]][1] in ("automatic", "static") and j + 1 < len(sig):
                j += 1
            if toks[sig[j]][0] == "ident":
                names.append(toks[sig[j]][1])
    return names


def rename(text, names, prefix):
    """The source with each unit of names renamed where it is defined or used.

    A name is renamed after a unit keyword or an end label (endmodule : name),
    before '::' (a package scope) or after 'import', and where it starts an
    instantiation: followed by '#' or by an instance name and '(' or '['.
    Returns the text and a list of the occurrences left as they were.
    """
    toks = tokens(text)
    sig = significant(toks)
    left = []
    for n, i in enumerate(sig):
        kind, word = toks[i]
        if kind != "ident" or word not in names:
            continue
        before = [toks[sig[k]][1] for k in range(max(0, n - 2), n)]
        after = [toks[sig[k]] for k in range(n + 1, min(len(sig), n + 4))]
        defined = before[-1:] and (before[-1] in UNIT_KEYWORDS or before[-1] == "import"
                                   or (before[-1] in ("automatic", "static") and before[-2:-1]
                                       and before[-2] in UNIT_KEYWORDS)
                                   or (before[-1] == ":" and before[-2:-1] and before[-2] in END_KEYWORDS))
        scoped = len(after) >= 2 and after[0][1] == ":" and after[1][1] == ":"
        instance = after and (after[0][1] == "#" or (after[0][0] in ("ident", "escaped") and len(after) > 1
                                                      and after[1][1] in ("(", "[")))
        if defined or scoped or instance:
            toks[i] = (kind, prefix + word)
        else:
            line = text.count("\n", 0, sum(len(t[1]) for t in toks[:i])) + 1
            left.append((word, line))
    return "".join(word for _, word in toks), left


# PORTS
def header(text, top):
    """Parameters and ANSI ports of module top: ([(name, default)], [(dir, range, name)])."""
    toks = [t for t in tokens(text) if t[0] not in ("space", "comment")]
    start = None
    for i in range(len(toks) - 1):
        if toks[i][1] in ("module", "macromodule") and toks[i + 1][1] == top:
            start = i + 2
            break
    if start is None:
        raise ValueError(f"no module {top}")
    i = start

    def group(i):
        """Tokens inside the parenthesis opening at i, split at depth-0 commas; and the index after it."""
        depth, items, item = 0, [], []
        for j in range(i, len(toks)):
            word = toks[j][1]
            if word in "([{":
                depth += 1
                if depth == 1:
                    continue
            elif word in ")]}":
                depth -= 1
                if depth == 0:
                    items.append(item)
                    return [x for x in items if x], j + 1
            elif word == "," and depth == 1:
                items.append(item)
                item = []
                continue
            item.append(word)
        raise ValueError(f"unclosed list in module {top}")

    parameters = []
    if toks[i][1] == "#":
        items, i = group(i + 1)
        for item in items:
            if "=" not in item:
                raise ValueError(f"parameter without a default in {top}: {' '.join(item)}")
            eq = item.index("=")
            parameters.append((item[eq - 1], " ".join(item[eq + 1:])))
    if toks[i][1] != "(":
        raise ValueError(f"module {top} has no port list")
    items, i = group(i)
    ports = []
    direction = None
    for item in items:
        if item[0] in DIRECTIONS:
            direction = item[0]
            item = item[1:]
        elif direction is None:
            raise ValueError(f"module {top} is not in ANSI style, port {' '.join(item)}")
        while item and item[0] in ("wire", "reg", "logic", "var", "tri", "signed", "unsigned"):
            item = item[1:]
        name = item[-1]
        width = "".join(item[:-1])
        if width and not (width.startswith("[") and width.endswith("]")):
            raise ValueError(f"port {name} of {top} has a type the checker does not copy: {width}")
        if not re.fullmatch(r"[A-Za-z_]\w*", name):
            raise ValueError(f"port of {top} not understood: {' '.join(item)}")
        ports.append((direction, width, name))
    return parameters, ports


# CHECKER
def checker_source(top, reference_top, parameters, reference_parameters, pass_parameters, ports, clock, domains,
                   reference, from_start):
    """The checker module and the bind statement that puts it in every instance of top.

    The checker takes the instance's parameter values, for its port widths. The
    reference keeps its own defaults, and a parameter of the instance whose value
    differs from the reference's default is a difference at time zero; with
    pass_parameters the reference gets the instance's values instead, for a
    bench that sets them.
    """
    inputs = [p for p in ports if p[0] == "input"]
    outputs = [p for p in ports if p[0] == "output"]

    def reset_of(name):
        for port_prefix, (reset, _) in domains:
            if name.startswith(port_prefix):
                return reset
        return domains[-1][1][0]

    resets = []
    for _, reset in domains:
        if reset not in resets:
            resets.append(reset)
    lines = []
    add = lines.append
    add("// Generated by scripts/lockstep.py: do not edit.")
    add(f"// Every output of {top} against {reference_top}, the RTL of {reference},")
    add(f"// a quarter period after each edge of {clock}.")
    add("`timescale 1ns/1ps")
    add("")
    add(f"module {CHECKER}" + (" #(" if parameters else " ("))
    if parameters:
        add(",\n".join(f"    parameter {name} = {default}" for name, default in parameters))
        add(") (")
    add(",\n".join(f"    input wire {width + ' ' if width else ''}{name}" for _, width, name in ports))
    add(");")
    add("")
    add("    // REFERENCE")
    reference_names = {name for name, _ in reference_parameters}
    for name, default in reference_parameters:
        words = [("reference_" + word if kind == "ident" and word in reference_names else word)
                 for kind, word in tokens(default)]
        add(f"    localparam reference_{name} = {''.join(words)};")
    for _, width, name in outputs:
        add(f"    wire {width + ' ' if width else ''}reference_{name};")
    add("")
    overrides = ", ".join(f".{name}({name})" for name, _ in parameters) if pass_parameters else ""
    add(f"    {reference_top}" + (f" #({overrides})" if overrides else "") + " u_reference (")
    connections = [f"        .{name} ({name})" for _, _, name in inputs]
    connections += [f"        .{name} (reference_{name})" for _, _, name in outputs]
    add(",\n".join(connections))
    add("    );")
    add("")
    add("    // STATE")
    add("    realtime last_edge = -1.0;")
    add("    realtime half_period = 0.0;")
    add("    longint  rises = 0;")
    add("    longint  samples = 0;")
    add("    longint  differing = 0;")
    add("    int      limit = 1;")
    add(f"    bit      from_start = 1'b{int(from_start)};")
    for reset, active in resets:
        add(f"    bit      seen_{reset} = 1'b0;    // {reset} seen active")
        add(f"    bit      live_{reset} = 1'b0;    // comparing the outputs of {reset}'s domain")
        add(f"    realtime from_{reset} = -1.0;")
    add("")
    add("    initial begin")
    add("        if (!$value$plusargs(\"lockstep_limit=%d\", limit)) limit = 1;")
    add("        if ($test$plusargs(\"lockstep_from_start\")) from_start = 1'b1;")
    for reset, active in resets:
        add(f"        live_{reset} = from_start;")
    for condition, when in (("if (from_start)", "from time zero"), ("else", "after the power-on resets")):
        add(f"        {condition}")
        add(f"            $display(\"LOCKSTEP: %m, {len(outputs)} outputs compared with {reference_top} ({reference})"
            f" {when}\");")
    if not pass_parameters:
        add("        // The instance's parameters against the reference's defaults")
        for name, _ in parameters:
            add(f"        if ({name} != reference_{name}) begin")
            add(f"            $display(\"LOCKSTEP MISMATCH parameter {name} at %.3f ns: design %0d, reference %0d\",")
            add(f"                     $realtime, {name}, reference_{name});")
            add(f"            differing++;")
            add(f"            $error(\"lockstep: parameter {name} of %m differs from the reference's default\");")
            add("        end")
    if not pass_parameters and parameters:
        add("        if (differing >= limit) $finish;")
    add("    end")
    add("")
    add("    function automatic void report(input string port, input string design_value, input string reference_value,")
    add("                                   input bit rising);")
    for edge, condition in (("rising", "if (rising)"), ("falling", "else")):
        add(f"        {condition}")
        add(f"            $display(\"LOCKSTEP MISMATCH %s at %.3f ns ({clock} cycle %0d, a quarter period after its {edge} edge):"
            " design %s, reference %s\",")
        add("                     port, $realtime, rises, design_value, reference_value);")
    add("    endfunction")
    add("")
    add("    // SAMPLES")
    add(f"    // A quarter period after each edge of {clock}; the half period is measured,")
    add("    // so the first edge only starts the measure.")
    add(f"    always @({clock}) begin : sample")
    add("        bit rising;")
    add("        int count;")
    add(f"        rising = ({clock} === 1'b1);")
    add("        if (rising) rises++;")
    add("        if (last_edge >= 0.0) half_period = $realtime - last_edge;")
    add("        last_edge = $realtime;")
    add("        if (half_period > 0.0) begin")
    add("            #(half_period / 2.0);")
    for reset, active in resets:
        asserted = f"{reset} === 1'b{0 if active == 'low' else 1}"
        released = f"{reset} === 1'b{1 if active == 'low' else 0}"
        add(f"            if ({asserted}) seen_{reset} = 1'b1;")
        add(f"            if (!live_{reset} && seen_{reset} && {released}) live_{reset} = 1'b1;")
        add(f"            if (live_{reset} && from_{reset} < 0.0) from_{reset} = $realtime;")
    add("            count = 0;")
    for _, width, name in outputs:
        reset = reset_of(name)
        add(f"            if (live_{reset} && ({name} !== reference_{name})) begin")
        add(f"                report(\"{name}\", $sformatf(\"%0d'h%h\", $bits({name}), {name}),")
        add(f"                       $sformatf(\"%0d'h%h\", $bits(reference_{name}), reference_{name}), rising);")
        add("                count++;")
        add("            end")
    add("            samples++;")
    add("            if (count > 0) begin")
    add("                differing++;")
    add(f"                $error(\"lockstep: %0d outputs of %m differ from the reference at %.3f ns\", count, $realtime);")
    add("                if (differing >= limit) $finish;")
    add("            end")
    add("        end")
    add("    end")
    add("")
    add("    final begin")
    parts = " ".join(f"{reset} domain from %.3f ns," for reset, _ in resets)
    values = ", ".join(f"from_{reset}" for reset, _ in resets)
    add(f"        $display(\"LOCKSTEP: compared %0d samples ({parts} -1 not begun), %0d differed\",")
    add(f"                 samples, {values}, differing);")
    add("    end")
    add("")
    add("endmodule")
    add("")
    overrides = ", ".join(f".{name}({name})" for name, _ in parameters)
    add(f"bind {top} {CHECKER}" + (f" #({overrides})" if overrides else "") + " u_lockstep (")
    add(",\n".join(f"    .{name} ({name})" for _, _, name in ports))
    add(");")
    return "\n".join(lines) + "\n"


# TREE
def patched(sources, patch, work):
    """The sources with a patch applied in a folder of their own."""
    if not patch.is_file():
        sys.exit(f"lockstep: no patch {patch}")
    for name, text in sources.items():
        path = work / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-i", str(patch)],
                            cwd=work, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"lockstep: {patch} does not apply to the reference:\n{result.stdout}{result.stderr}")
    print(f"lockstep: reference patched with {patch.name}")
    return {name: (work / name).read_text() for name in sources}


def git(*words):
    result = subprocess.run(["git", *words], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"lockstep: git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def local_name(name, design_file):
    """Where tools/regress.py puts a file of a design file in its copy."""
    path = (ROOT / name).resolve()
    try:
        return path.relative_to(design_file.parent).as_posix()
    except ValueError:
        return path.relative_to(ROOT).as_posix()


def project_name(path):
    """A path as design files name it: relative to the project's root where it can be."""
    try:
        return path.relative_to(ROOT).as_posix()
    except ValueError:
        return path.as_posix()


def main():
    parser = argparse.ArgumentParser(description="source tree of a lockstep run against a reference RTL")
    parser.add_argument("--reference", default="58cf428", help="git revision of the reference RTL")
    parser.add_argument("--reference-diff", default=None, metavar="FROM..TO",
                        help="the RTL changes between two revisions, applied to the reference RTL before the run, "
                             "for changes of behaviour made since the reference; every hunk must apply")
    parser.add_argument("--reference-design", default="design.json",
                        help="design file at that revision whose files are the reference RTL")
    parser.add_argument("--design", default="design.json", help="design file of the RTL under test and the bench")
    parser.add_argument("--out", default="build/lockstep/src", help="folder of the tree and its design.json")
    parser.add_argument("--prefix", default="ref_", help="prefix of the reference's module names")
    parser.add_argument("--domain", action="append", default=[], metavar="PREFIX=RESET",
                        help="outputs whose names start with PREFIX belong to the domain of reset port RESET "
                             "(default axi_= the design file's second reset; all others the first reset)")
    parser.add_argument("--pass-parameters", action="store_true",
                        help="give the reference top the parameter values of the instance under test, for a bench "
                             "that sets them (by default the reference keeps its defaults and a parameter that "
                             "differs from them is a difference)")
    parser.add_argument("--from-start", action="store_true",
                        help="compare from time zero, the power-on resets included (as +lockstep_from_start does)")
    args = parser.parse_args()

    design_file = (ROOT / args.design).resolve()
    design = json.loads(design_file.read_text())
    top = design["top"]
    revision = git("rev-parse", "--verify", f"{args.reference}^{{commit}}").strip()
    reference_design = json.loads(git("show", f"{revision}:{args.reference_design}"))
    if reference_design["top"] != top:
        sys.exit(f"lockstep: the reference's top is {reference_design['top']}, the design's {top}")
    if reference_design.get("inc") or design.get("inc"):
        sys.exit("lockstep: include folders are not handled")

    out = Path(os.path.abspath(ROOT / args.out))
    build = Path(os.path.realpath(ROOT / "build"))
    if not Path(os.path.realpath(out)).is_relative_to(build) or Path(os.path.realpath(out)) == build:
        sys.exit(f"lockstep: --out {args.out} must be a folder under build/, which it empties")
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # REFERENCE
    sources = {name: git("show", f"{revision}:{name}") for name in reference_design["files"]}
    if args.reference_diff:
        first, _, last = args.reference_diff.partition("..")
        if not first or not last:
            sys.exit(f"lockstep: --reference-diff {args.reference_diff} is not FROM..TO")
        patch = out / "reference.patch"
        patch.write_text(git("diff", first, last, "--", *sources))
        if not patch.read_text().strip():
            sys.exit(f"lockstep: {args.reference_diff} changes none of the reference's files")
        sources = patched(sources, patch, out / "patch")
    shared = set(design.get("macros", [])) | set(reference_design.get("macros", []))
    units = set()
    for text in sources.values():
        units.update(definitions(text))
    units -= shared
    if top not in units:
        sys.exit(f"lockstep: the reference files define no {top}")
    reference_files = []
    for name, text in sources.items():
        renamed, left = rename(text, units, args.prefix)
        for word, line in left:
            print(f"lockstep: note: {name}:{line}: {word} left as it is (not a definition or instantiation)")
        path = out / "ref" / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(renamed)
        reference_files.append(project_name(path))

    # CURRENT RTL
    current_files = []
    current_text = {}
    for name in design["files"]:
        path = out / local_name(name, design_file)
        if path.exists():
            sys.exit(f"lockstep: two files of the design land on {path}")
        path.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(ROOT / name, path)
        current_files.append(project_name(path))
        current_text[name] = path.read_text()
    clashes = set()
    for text in current_text.values():
        clashes.update(n for n in definitions(text) if n.startswith(args.prefix) and n[len(args.prefix):] in units)
    if clashes:
        sys.exit(f"lockstep: the design already defines {sorted(clashes)}; choose another --prefix")

    # PORTS
    def top_header(texts, what):
        for text in texts:
            if top in definitions(text):
                try:
                    return header(text, top)
                except ValueError as problem:
                    sys.exit(f"lockstep: {what}: {problem}")
        sys.exit(f"lockstep: {what} defines no module {top}")

    parameters, ports = top_header(current_text.values(), "the design")
    reference_parameters, reference_ports = top_header(sources.values(), "the reference")
    if ports != reference_ports:
        differ = sorted(set(ports) ^ set(reference_ports), key=lambda p: p[2])
        sys.exit("lockstep: the ports of the design and the reference differ: " +
                 ", ".join(f"{d} {w} {n}" for d, w, n in differ) + " (or their order)")
    missing = [name for name, _ in parameters if name not in dict(reference_parameters)]
    if missing:
        sys.exit(f"lockstep: the reference top has no parameters {missing}")
    if any(direction == "inout" for direction, _, _ in ports):
        sys.exit("lockstep: inout ports are not compared")

    # DOMAINS
    resets = [design["reset"]] + design.get("more_resets", [])
    active = {r["port"]: r.get("active", "low") for r in resets}
    domains = []
    wanted = args.domain or ([f"axi_={resets[1]['port']}"] if len(resets) > 1 else [])
    for entry in wanted:
        prefix, _, reset = entry.partition("=")
        if reset not in active:
            sys.exit(f"lockstep: {reset} is not a reset of the design file")
        domains.append((prefix, (reset, active[reset])))
    domains.append(("", (resets[0]["port"], active[resets[0]["port"]])))
    names = {name for _, _, name in ports}
    for _, (reset, _) in domains:
        if reset not in names:
            sys.exit(f"lockstep: the top has no port {reset}")
    clock = design["clocks"][0]["port"]
    if clock not in names:
        sys.exit(f"lockstep: the top has no port {clock}")

    # CHECKER
    checker = out / "lockstep" / f"{CHECKER}.sv"
    checker.parent.mkdir(parents=True)
    checker.write_text(checker_source(top, args.prefix + top, parameters, reference_parameters, args.pass_parameters,
                                      ports, clock,
                                      [(p, r) for p, r in domains], f"{args.reference} {revision[:12]}",
                                      args.from_start))

    # DESIGN FILE
    lockstep_design = dict(design)
    lockstep_design["files"] = current_files + reference_files + [project_name(checker)]
    lockstep_design["lockstep"] = {
        "design": args.design,
        "reference": revision,
        "reference_design": args.reference_design,
        "prefix": args.prefix,
        "renamed": sorted(units),
        "shared": sorted(shared),
        "checker": project_name(checker),
        "from_start": args.from_start,
        "pass_parameters": args.pass_parameters,
    }
    (out / "design.json").write_text(json.dumps(lockstep_design, indent=2) + "\n")

    outputs = [p for p in ports if p[0] == "output"]
    print(f"lockstep: {len(current_files)} files of {args.design}, {len(reference_files)} of {args.reference} "
          f"({revision[:12]}) as {args.prefix}*, {len(units)} units renamed")
    print(f"lockstep: {len(outputs)} outputs of {top} compared after each edge of {clock}; "
          f"design file {project_name(out / 'design.json')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
