# Nets for the held route's example on the flow's gcd design: the first four signal nets with a wire and three
# or more pins, written one a line to DGB_HELD_NETS

import os

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["DGB_HELD_IN"])
nets = [net for net in design.getBlock().getNets()
        if net.getSigType() == "SIGNAL" and net.getWire() is not None and net.getITermCount() >= 3][:4]
with open(os.environ["DGB_HELD_NETS"], "w") as out:
    out.writelines(net.getName() + "\n" for net in nets)
print(f"held route example: {' '.join(net.getName() for net in nets)}")
