#!/usr/bin/env python3
"""Scan chain with one link cut"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_chains  # noqa: E402

# Trace the good netlist
source, target, platform = sys.argv[1], sys.argv[2], sys.argv[3]
netlist = scan_chains.Netlist(source, "flycatcher_dpd")
graph = scan_chains.Graph(netlist, scan_chains.read_outputs(platform))
chains = scan_chains.trace_chains(graph, scan_chains.CHAIN_CLOCKS)
if scan_chains.failures or not chains[0] or len(chains[0]["flops"]) < 3:
    sys.exit("cut_scan_link: chain 0 of the source netlist is not whole")

# Leave the SI of the middle flop of chain 0 undriven
victim = chains[0]["flops"][len(chains[0]["flops"]) // 2]
with open(source) as handle:
    text = handle.read()
name = re.escape("\\" + victim) if re.search(r"[^A-Za-z0-9_]", victim) else re.escape(victim)
instance = re.search(r"\s" + name + r"\s*\(.*?\);", text, re.S)
if not instance:
    sys.exit(f"cut_scan_link: {victim} not found in {source}")
body = re.sub(r"\.SI\(\s*[^)]*\)", ".SI(scan_cut)", instance.group(), count=1)
text = text[:instance.start()] + body + text[instance.end():]
text = re.sub(r"(module\s+flycatcher_dpd\b.*?;)", r"\1\n wire scan_cut;", text, count=1, flags=re.S)
with open(target, "w") as handle:
    handle.write(text)
print(f"cut_scan_link: SI of {victim} on chain 0 left undriven in {target}")
