# The change as spare gates on release 2.0's routed top. A gate line names its output net (the
# ECO prefixes eco_batch_), its kind and its inputs. An input is INSTANCE/PIN, the net on that pin
# in release 2.0, or the name of a gate above or below. A move line takes a pin of release 2.0
# from the net it was on (was=) to a new net.

# Clear decode: an ERROR_CLEAR write (index 3) in EXECUTE with data bit 2
gate clear_exec      NOR2x1  A=_18276_/Y B=_15285_/Y
gate clear_index     NAND2x1 A=_17339_/Y B=_15284_/Y
gate clear_data      NOR2x1  A=clear_index B=u_core_registers.hold_data[2]$_DFFE_PP_/QN
gate clear_n         NAND2x1 A=clear_exec B=clear_data
gate clear           INVx1   A=clear_n

# Count bits 1 to 15 take the clear as a synchronous reset
gate reset_n_clear   NOR2x1  A=rebuffer5100/Y B=clear
gate reset_clear     INVx1   A=reset_n_clear
move _18241_/C       reset_n_clear was=net3896
move _18244_/C       reset_n_clear was=net3896
move _18247_/A1      reset_n_clear was=net3896
move _18247_/B1      reset_n_clear was=net3896
move _18249_/C       reset_n_clear was=net3896
move _18252_/C       reset_n_clear was=net3896
move _18255_/C       reset_n_clear was=net3896
move _18257_/C       reset_clear   was=net5100
move _18260_/C       reset_n_clear was=net3896
move _18262_/C       reset_n_clear was=net3896
move _18264_/B       reset_clear   was=net5100
move _18266_/C       reset_n_clear was=net3896
move _18268_/B       reset_clear   was=net5100
move _18270_/C       reset_n_clear was=net3894
move _18273_/C       reset_n_clear was=net3894
move _18275_/A1      reset_n_clear was=net3894
move _18275_/B1      reset_n_clear was=net3894

# Bit 0 sees the count as 0 under a clear, so a completion in that cycle counts 1. The carry
# chain keeps the count itself: bits 1 to 15 are held at 0 by the clear anyway, and a clear
# through the chain missed setup at bit 15 by 8.7 ps.
gate count0_kept     NOR2x1  A=u_sequencer.batch_count[0]$_SDFFE_PP0P_/QN B=clear
gate count0_carry_n  NAND2x1 A=count0_kept B=_17138_/Y
move _18238_/A2      count0_kept was=net6132
move _18238_/B       count0_carry_n was=_11578_

# Wrapped bit: set by a completion at 0xFFFF (carry into bit 15 with bit 15 set), kept until a
# clear or a core reset. A clear wins over a wrap in its cycle through reset_clear.
gate wrap_n          NAND2x1 A=remap6216/Y B=_17441_/Y
gate wrapped_next    AOI21x1 A1=wrapped_n A2=wrap_n B=reset_clear
flop wrapped_n       SDFHx1  D=wrapped_next clock=clk

# STATUS bit 4 of a read in EXECUTE
gate wrapped         INVx1   A=wrapped_n
gate status_bit4     AO22x1  A1=_17394_/Y A2=wrapped B1=_17359_/Y B2=_17359_/Y
move u_core_registers.result_word[4]$_DFF_P_/D status_bit4 was=_10700_
