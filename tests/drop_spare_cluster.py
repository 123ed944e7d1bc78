#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drop_spare_cluster.py
# Planted fault: one spare-cell cluster taken out of a DEF
# -----------------------------------------------------------------------------
"""Usage: drop_spare_cluster.py DEF CLUSTER

Removes the cells of one cluster from COMPONENTS, their pins from NETS and
the nets left without a pin, and corrects both counts, in place.
"""

import re
import sys


def main():
    path, cluster = sys.argv[1], int(sys.argv[2])
    prefix = f"spare_{cluster:02d}_"
    text = open(path).read()

    # Cells of the cluster
    components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    entries = re.split(r"(?m)^(?=    - )", components.group(2))
    kept = [entry for entry in entries if not entry.startswith(f"    - {prefix}")]
    dropped = len(entries) - len(kept)
    if not dropped:
        sys.exit(f"drop_spare_cluster: no cell of cluster {cluster} in {path}")
    count = int(components.group(1)) - dropped
    text = text[:components.start()] + f"COMPONENTS {count} ;\n" + "".join(kept) + text[components.end() - len("END COMPONENTS"):]

    # Their pins, and nets left with none
    nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    entries = re.split(r"(?m)^(?=- )", nets.group(2))
    kept = []
    for entry in entries:
        entry = re.sub(r"\( " + re.escape(prefix) + r"\S+ \S+ \)\s*", "", entry)
        if entry.startswith("- ") and not re.search(r"\( \S+ \S+ \)", entry.split("+")[0]):
            continue
        kept.append(entry)
    count = int(nets.group(1)) - (len(entries) - len(kept))
    text = text[:nets.start()] + f"NETS {count} ;\n" + "".join(kept) + text[nets.end() - len("END NETS"):]

    open(path, "w").write(text)
    print(f"drop_spare_cluster: {dropped} cells of cluster {cluster} removed from {path}")


if __name__ == "__main__":
    main()
