// IDCODE version and manufacturer fields

module idcode_fields (
  output [3:0]  version,
  output [10:0] manufacturer
);

  // Tie each bit beside its unused partner
  // Every bit has a kept tie-high and tie-low cell side by side, and only
  // the one of the present value drives it. A new version or manufacturer
  // code is then a change of metal connections, with no new base layers.

  // Version 0x1
  (* keep *) sg13g2_tiehi u_version_0_high (.L_HI(version[0]));
  (* keep *) sg13g2_tielo u_version_0_low (.L_LO());
  (* keep *) sg13g2_tiehi u_version_1_high (.L_HI());
  (* keep *) sg13g2_tielo u_version_1_low (.L_LO(version[1]));
  (* keep *) sg13g2_tiehi u_version_2_high (.L_HI());
  (* keep *) sg13g2_tielo u_version_2_low (.L_LO(version[2]));
  (* keep *) sg13g2_tiehi u_version_3_high (.L_HI());
  (* keep *) sg13g2_tielo u_version_3_low (.L_LO(version[3]));

  // Manufacturer 0x000
  (* keep *) sg13g2_tiehi u_manufacturer_0_high (.L_HI());
  (* keep *) sg13g2_tielo u_manufacturer_0_low (.L_LO(manufacturer[0]));
  (* keep *) sg13g2_tiehi u_manufacturer_1_high (.L_HI());
  (* keep *) sg13g2_tielo u_manufacturer_1_low (.L_LO(manufacturer[1]));
  (* keep *) sg13g2_tiehi u_manufacturer_2_high (.L_HI());
  (* keep *) sg13g2_tielo u_manufacturer_2_low (.L_LO(manufacturer[2]));
  (* keep *) sg13g2_tiehi u_manufacturer_3_high (.L_HI());
  (* keep *) sg13g2_tielo u_manufacturer_3_low (.L_LO(manufacturer[3]));
  (* keep *) sg13g2_tiehi u_manufacturer_4_high (.L_HI());
  (* keep *) sg13g2_tielo u_manufacturer_4_low (.L_LO(manufacturer[4]));
  (* keep *) sg13g2_tiehi u_manufacturer_5_high (.L_HI());
  (* keep *) sg13g2_tielo u_manufacturer_5_low (.L_LO(manufacturer[5]));
  (* keep *) sg13g2_tiehi u_manufacturer_6_high (.L_HI());
  (* keep *) sg13g2_tielo u_manufacturer_6_low (.L_LO(manufacturer[6]));
  (* keep *) sg13g2_tiehi u_manufacturer_7_high (.L_HI());
  (* keep *) sg13g2_tielo u_manufacturer_7_low (.L_LO(manufacturer[7]));
  (* keep *) sg13g2_tiehi u_manufacturer_8_high (.L_HI());
  (* keep *) sg13g2_tielo u_manufacturer_8_low (.L_LO(manufacturer[8]));
  (* keep *) sg13g2_tiehi u_manufacturer_9_high (.L_HI());
  (* keep *) sg13g2_tielo u_manufacturer_9_low (.L_LO(manufacturer[9]));
  (* keep *) sg13g2_tiehi u_manufacturer_10_high (.L_HI());
  (* keep *) sg13g2_tielo u_manufacturer_10_low (.L_LO(manufacturer[10]));

endmodule
