#!/usr/bin/env python3
# Copy of the synthesized netlist with register names as in the RTL

import re
import sys

# Rename the lanes' MARK vote registers as flow/register_names.tcl does in the final database
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r"\\u_rx_path\.took_width\[([01])\]\[([0-7])\](\$\S*) ")


def rtl_name(match):
    index = 8 * int(match.group(1)) + int(match.group(2))
    return "\\u_rx_path.took_width[%d][%d]%s " % (index // 2, index % 2, match.group(3))


text, count = pattern.subn(rtl_name, text)
if count != 16:
    sys.exit("register_names: %d took_width registers found in %s, expected 16" % (count, source))
open(target, "w").write(text)
print("register_names: %s with 16 took_width registers named as in the RTL" % target)
