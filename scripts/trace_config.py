#!/usr/bin/env python3
# Simulator trace configuration for the chip inside the testbench
import re
import sys

# Trace only the lines that instantiate the chip: tracing the testbench's forked tasks stops the simulator's build
bench, instance, output = sys.argv[1:4]
lines = open(bench).read().splitlines()
start = next((number for number, line in enumerate(lines, 1) if re.match(rf"\s*\w+\s+{instance}\s*\(", line)), None)
if start is None:
    sys.exit(f"trace_config: no instance {instance} in {bench}")
end = next((number for number, line in enumerate(lines, 1) if number > start and re.match(r"\s*\);", line)), None)
if end is None:
    sys.exit(f"trace_config: the instance {instance} in {bench} does not close")
with open(output, "w") as stream:
    stream.write("`verilator_config\n")
    stream.write(f'tracing_off -file "*{bench}" -lines 1-{start - 1}\n')
    stream.write(f'tracing_off -file "*{bench}" -lines {end + 1}-{len(lines) + 1}\n')
    for other in sys.argv[4:]:
        stream.write(f'tracing_off -file "*{other}"\n')
print(f"trace_config: tracing lines {start} to {end} of {bench}")
