Run r38: release 1.10 of the large-table derivative
===================================================

Records:

- release 1.10 large routed DEF sha256 1fa68b52788d95d206156f4f7be6c305cc5b4f1e582cfea47a1095a743555c40
