#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# equiv_cut.py
# Cuts registers without a namesake into inputs
# ------------------------------------------------------------------------------

"""Prepares two flat netlists of one top for a register-by-register check.

A register bit of one netlist whose name (without the cell tag, such as
$_DFF_PN0_) is missing in the other is removed, and its output net is driven
by a new input port named cut_N. Both netlists get every such port, so that
their ports still pair. A paired check takes each register output as a free
value, so the cut changes no compare point. It only lets the points that rest
on such a register be decided, where they now rest on an input.

usage: equiv_cut.py GOLDEN.v CANDIDATE.v OUT_GOLDEN.v OUT_CANDIDATE.v CUTS.tsv
"""

import re
import sys

FLOP = re.compile(r'^(\s*)(sg13g2_s?dfrbpq_\d+)\s+(\\\S+|\w+)\s*\((.*?)\);[ \t]*\n', re.S | re.M)
TAG = re.compile(r'\$_[A-Z0-9_]+_$')


def register_name(instance):
    return TAG.sub('', instance.lstrip('\\'))


def flops(text):
    found = {}
    for match in FLOP.finditer(text):
        q_pin = re.search(r'\.Q\(\s*([^()]*?)\s*\)', match.group(4))
        found[register_name(match.group(3))] = (match, q_pin.group(1))
    return found


def rewrite(text, cut, ports):
    # Drop the cut flops and drive their outputs from the new ports
    pieces = []
    last = 0
    assigns = []
    for name, (match, q_net) in sorted(cut.items(), key=lambda item: item[1][0].start()):
        pieces.append(text[last:match.start()])
        last = match.end()
        assigns.append('  assign %s = %s;\n' % (q_net + ' ', ports[name]))
    pieces.append(text[last:])
    text = ''.join(pieces)

    # Ports on the module line, their declarations, then the assigns
    names = [ports[name] for name in sorted(ports)]
    head = re.search(r'module\s+\S+\s*\(', text)
    text = text[:head.end()] + ''.join(port + ', ' for port in names) + text[head.end():]
    semicolon = text.index(';', head.end())
    declarations = ''.join('\n  input %s;\n  wire %s;' % (port, port) for port in names)
    text = text[:semicolon + 1] + declarations + text[semicolon + 1:]
    end = text.rindex('endmodule')
    return text[:end] + ''.join(assigns) + text[end:]


def main():
    golden_in, candidate_in, golden_out, candidate_out, table = sys.argv[1:6]
    golden = open(golden_in).read()
    candidate = open(candidate_in).read()
    golden_flops = flops(golden)
    candidate_flops = flops(candidate)

    golden_cut = {name: flop for name, flop in golden_flops.items() if name not in candidate_flops}
    candidate_cut = {name: flop for name, flop in candidate_flops.items() if name not in golden_flops}
    ports = {}
    with open(table, 'w') as out:
        for side, name in (sorted([('golden', name) for name in golden_cut]
                                                     + [('candidate', name) for name in candidate_cut])):
            ports[name] = 'cut_' + re.sub(r'\W', '_', name)
            out.write('%s\t%s\t%s\n' % (ports[name], side, name))

    open(golden_out, 'w').write(rewrite(golden, golden_cut, ports))
    open(candidate_out, 'w').write(rewrite(candidate, candidate_cut, ports))


if __name__ == '__main__':
    main()
