# ============================================================================
# eco_delta.py: refused-core logic of the patched cross-core pick
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("crosspick", help="patched slice_crosspick.sv")
parser.add_argument("output", help="module written")
arguments = parser.parse_args()


def fail(text):
    sys.exit(f"Error: {arguments.crosspick}: {text}")


with open(arguments.crosspick) as file:
    lines = file.read().split("\n")

# ----------------------------------------------------------------------------
# Pieces of the patched module
# ----------------------------------------------------------------------------

# A ruled title is a rule, the title and a second rule.
rule = re.compile(r"^\s*// -{20,}$")


def section(title):
    for index in range(1, len(lines) - 1):
        if rule.match(lines[index - 1]) and lines[index].strip() == f"// {title}" \
                and rule.match(lines[index + 1]):
            end = index + 2
            while end < len(lines) and not rule.match(lines[end]) \
                    and not lines[end].startswith("endmodule"):
                end += 1
            return lines[index + 2:end]
    fail(f"no section titled {title}")


def block_named(label):
    for index, line in enumerate(lines):
        if re.search(rf"\bbegin\s*:\s*{label}\b", line):
            depth = 0
            for end in range(index, len(lines)):
                depth += len(re.findall(r"\bbegin\b", lines[end]))
                depth -= len(re.findall(r"\bend\b", lines[end]))
                if depth == 0:
                    return lines[index:end + 1]
    fail(f"no block {label}")


def declaration(name):
    for line in lines:
        if re.match(rf"^\s*logic\b.*\b{name}\s*;", line):
            return line
    fail(f"no declaration of {name}")


# The base winner is the round robin's own pick, which the override joins.
winner_lines = [line for line in lines if re.match(r"^\s*assign\s+winner\s*=", line)]
if len(winner_lines) != 1 or "pick_valid & ~blocked" not in winner_lines[0]:
    fail("the winner select is not the override over pick_valid & ~blocked")
winner = winner_lines[0].replace("pick_valid & ~blocked", "winner_base")

refused = section("Refused core")
if not any("refused_core" in line for line in refused):
    fail("the refused-core section holds no record")

# ----------------------------------------------------------------------------
# Module
# ----------------------------------------------------------------------------

# The base netlist's reset flop of the cross-core pick has a QN output only,
# so the module takes that polarity.
text = [
    "module slice_crosspick_refused (",
    "  input  logic        clk,",
    "  input  logic        rst_qn,",
    "  input  logic        scan_enable,",
    "  input  logic [15:0] pick_valid,",
    "  input  logic [15:0] winner_base,",
    "  output logic [15:0] winner",
    ");",
    "",
    "  logic rst_n;",
    "  assign rst_n = ~rst_qn;",
    "",
    declaration("next_pointer_mask"),
    declaration("override"),
    declaration("override_any"),
    "",
    winner,
    "",
    *block_named("g_next"),
    *refused,
    "endmodule",
    "",
]
with open(arguments.output, "w") as file:
    file.write(f"// Written by flow/eco_delta.py from {arguments.crosspick}\n")
    file.write("\n".join(text))
