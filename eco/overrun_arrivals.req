net	u_packet.event_count\[0\]
net	u_packet.event_count\[1\]
net	u_packet.event_count\[2\]
net	u_packet.event_count\[3\]
net	u_packet.event_count\[4\]
net	u_packet.event_count\[5\]
net	u_packet.event_count\[6\]
net	u_packet.event_count\[7\]
net	u_packet.handled\[0\]
net	u_packet.handled\[1\]
net	u_packet.handled\[2\]
net	u_packet.handled\[3\]
net	u_packet.handled\[4\]
net	u_packet.handled\[5\]
net	u_packet.handled\[6\]
net	u_packet.handled\[7\]
net	u_packet.u_input.entry\[0\].data\[0\]
net	u_packet.u_input.entry\[0\].data\[1\]
net	u_packet.u_input.entry\[0\].data\[2\]
net	u_packet.u_input.entry\[0\].data\[3\]
net	u_packet.u_input.entry\[0\].data\[4\]
net	u_packet.u_input.entry\[0\].data\[5\]
net	u_packet.u_input.entry\[0\].data\[6\]
net	u_packet.u_input.entry\[0\].data\[7\]
net	_02295_
net	_02296_
net	net11047
net	net11048
net	u_sequencer.step_end
net	net94
net	_01639_
pin	u_packet.irq_q$_DFF_P_	D
