# REHEARSAL
# A spare buffer on the scan input branch of u_cfg.target[1], the partition's worst hold endpoint
# at the fast corner in Release 1.4, about midway between the port buffer and the flop, so that
# neither half of the long wire breaks the antenna rule. The buffer changes no function.
insert_spare spare_column_1_0_buf_4_0 {u_cfg.target\[1\]$_DFFE_PN0P_/SCD}
