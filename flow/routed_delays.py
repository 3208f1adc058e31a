import json
import os

# Every sink of every routed net gets its routed delay twice. The maximum is
# nextpnr's own figure, which sums the slow pip delays. The minimum walks the
# same pips back from the sink and sums their fast delays, because nextpnr's
# timer uses the slow figure for both and that is optimistic for hold.
arcs = {}
unwalked = []
for name, net in ctx.nets:
    if net.driver.cell is None:
        continue
    route = {}
    for wire, entry in net.wires:
        route[wire] = None if str(entry.pip) in ("", "None") else entry.pip
    if not route:
        continue
    for user in net.users:
        key = user.cell.name + "\t" + user.port
        slow = ctx.getNetinfoRouteDelay(net, user)
        fast = 0
        try:
            cursor = ctx.getBelPinWire(user.cell.bel, user.port)
        except Exception:
            cursor = None
        hops = 0
        while cursor is not None and cursor in route and route[cursor] is not None and hops < 10000:
            pip = route[cursor]
            fast += ctx.getPipDelay(pip).minDelay()
            cursor = ctx.getPipSrcWire(pip)
            hops += 1
        if cursor is None or cursor not in route or route[cursor] is not None:
            unwalked.append(key)
            fast = slow
        arcs[key] = [ctx.getDelayNS(fast), ctx.getDelayNS(slow)]

with open(os.environ["ROUTED_DELAYS"], "w") as handle:
    json.dump({"arcs": arcs, "unwalked": unwalked}, handle)
