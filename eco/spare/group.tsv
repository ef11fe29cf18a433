# One spare group: its cells, in the order they are placed
kind	cell
inverter	INVx2_ASAP7_75t_R
buffer	BUFx2_ASAP7_75t_R
strong_buffer	BUFx4f_ASAP7_75t_R
nand	NAND2xp5_ASAP7_75t_R
nor	NOR2x1_ASAP7_75t_R
and3	AND3x1_ASAP7_75t_R
or3	OR3x1_ASAP7_75t_R
xor	XOR2xp5_ASAP7_75t_R
and_or	AO22x1_ASAP7_75t_R
and_or_invert	AOI21x1_ASAP7_75t_R
tie_low	TIELOx1_ASAP7_75t_R
tie_high	TIEHIx1_ASAP7_75t_R
