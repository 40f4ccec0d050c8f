module detour_case (a, b, c, y, z, w);
  input a, b, c;
  output y, z, w;
  wire around, blocked, direct;

  INVx2_ASAP7_75t_R u_around_drive (.A(a), .Y(around));
  INVx2_ASAP7_75t_R u_around_load (.A(around), .Y(y));
  INVx2_ASAP7_75t_R u_blocked_drive (.A(b), .Y(blocked));
  INVx2_ASAP7_75t_R u_blocked_load (.A(blocked), .Y(z));
  INVx2_ASAP7_75t_R u_direct_drive (.A(c), .Y(direct));
  INVx2_ASAP7_75t_R u_direct_load (.A(direct), .Y(w));
endmodule
